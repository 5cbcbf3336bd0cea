// ============================================================================
// cs_ring_node.sv : ring frame parse, forward, hold and answer
// ============================================================================

module cs_ring_node (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // to the core side, held while request is high
  output logic        request,
  output logic [15:0] address,
  output logic        write,
  output logic [63:0] write_data,

  // from the core side, held while acknowledge is high
  input  logic        acknowledge,
  input  logic [63:0] read_data,
  input  logic [2:0]  status
);

  localparam logic [2:0] STATUS_CORE_RESET = 3'd2;

  // answer header: start and done set, hop count zero
  localparam logic [7:0] ANSWER_HEADER = 8'hC0;

  // frame length and its last byte
  localparam logic [3:0] FRAME_BYTES = 4'd13;
  localparam logic [3:0] FRAME_LAST  = 4'd12;

  // run modes
  localparam logic [1:0] MODE_DROP     = 2'd0;
  localparam logic [1:0] MODE_FORWARD  = 2'd1;
  localparam logic [1:0] MODE_CAPTURE  = 2'd2;

  // node phases
  localparam logic [1:0] PHASE_IDLE    = 2'd0;
  localparam logic [1:0] PHASE_HOLD    = 2'd1;
  localparam logic [1:0] PHASE_REQUEST = 2'd2;
  localparam logic [1:0] PHASE_ANSWER  = 2'd3;

  logic             acknowledge_sync;
  logic             core_released;
  logic             core_running;

  logic             valid_before;
  logic [1:0]       mode;
  logic [1:0]       phase;
  logic [3:0]       count;

  logic             run_start;
  logic             header_start;
  logic             header_done;
  logic [5:0]       header_hops;
  logic             parse;
  logic             addressed;
  logic             capture_byte;
  logic             forward_byte;
  logic [7:0]       forward_data;
  logic             answer_byte;
  logic             out_valid;
  logic             answer_load;
  logic             core_answer;

  logic [11:0][7:0] frame;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  cs_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_ring),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // The reset synchronizer catches a core reset pulse of any length. Its
  // assertion is asynchronous, so it is retimed once and every flop of the
  // node sees one value of core_running at each edge.
  cs_reset_sync u_core_reset_sync (
    .clk         (clk_ring),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_released)
  );

  always_ff @(posedge clk_ring) begin
    core_running <= core_released;
  end

  // frame bytes 1 to 12 once held
  assign write      = frame[0][0];
  assign address    = {frame[1], frame[2]};
  assign write_data = {frame[3], frame[4], frame[5], frame[6], frame[7], frame[8], frame[9], frame[10]};

  // ==========================================================================
  // Parse
  // ==========================================================================

  // Valid history resets high, so a run cut by the reset is never parsed.
  assign run_start    = ring_in_valid & ~valid_before;
  assign header_start = ring_in_data[7];
  assign header_done  = ring_in_data[6];
  assign header_hops  = ring_in_data[5:0];
  assign parse        = run_start & header_start & (phase == PHASE_IDLE);
  assign addressed    = ~header_done & (header_hops == 6'd0);

  assign capture_byte = ring_in_valid & ~run_start & (mode == MODE_CAPTURE);
  assign forward_byte = ring_in_valid & (parse ? ~addressed : (~run_start & (mode == MODE_FORWARD) & (count != FRAME_BYTES)));
  assign forward_data = (parse & ~header_done) ? {ring_in_data[7:6], header_hops - 6'd1} : ring_in_data;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      valid_before <= 1'b1;
    end else begin
      valid_before <= ring_in_valid;
    end
  end

  // runs that arrive while a frame is held are dropped
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      mode <= MODE_DROP;
    end else if (parse) begin
      mode <= addressed ? MODE_CAPTURE : MODE_FORWARD;
    end else if (run_start | (capture_byte & (count == FRAME_LAST))) begin
      mode <= MODE_DROP;
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  assign answer_byte = phase == PHASE_ANSWER;
  assign core_answer = (phase == PHASE_REQUEST) & core_running & acknowledge_sync;
  assign answer_load = ((phase == PHASE_HOLD) & ~core_running) | ((phase == PHASE_REQUEST) & (~core_running | acknowledge_sync));

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      phase   <= PHASE_IDLE;
      request <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE : begin
          if (capture_byte & (count == FRAME_LAST)) begin
            phase <= PHASE_HOLD;
          end
        end
        PHASE_HOLD : begin
          if (!core_running) begin
            phase <= PHASE_ANSWER;
          end else if (!acknowledge_sync) begin
            phase   <= PHASE_REQUEST;
            request <= 1'b1;
          end
        end
        PHASE_REQUEST : begin
          if (!core_running | acknowledge_sync) begin
            phase   <= PHASE_ANSWER;
            request <= 1'b0;
          end
        end
        default : begin
          if (count == FRAME_LAST) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // byte count of the run, then of the answer
  always_ff @(posedge clk_ring) begin
    if (parse | answer_load) begin
      count <= {3'd0, parse};
    end else if ((ring_in_valid & (mode != MODE_DROP) & (count != FRAME_BYTES)) | answer_byte) begin
      count <= count + 4'd1;
    end
  end

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Bytes shift in towards frame[0] and leave from it, so capture and
  // answer share one shift. Read data and status load before the answer.
  always_ff @(posedge clk_ring) begin
    if (capture_byte | (answer_byte & (count != 4'd0))) begin
      frame[11] <= ring_in_data;
      for (int i = 0; i < 11; i++) begin
        frame[i] <= frame[i+1];
      end
    end else if (answer_load) begin
      frame[11] <= core_answer ? {5'd0, status} : {5'd0, STATUS_CORE_RESET};
      if (core_answer & ~write) begin
        for (int i = 0; i < 8; i++) begin
          frame[3+i] <= read_data[63-8*i -: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward_byte | answer_byte;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (answer_byte) begin
      ring_out_data <= (count == 4'd0) ? ANSWER_HEADER : frame[0];
    end else if (forward_byte) begin
      ring_out_data <= forward_data;
    end
  end

  assign ring_out_valid = out_valid & ring_rst_n;

endmodule
