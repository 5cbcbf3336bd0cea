// ============================================================================
// cs_port.sv : request buffer, credits, response queue, update lane
// ============================================================================

module cs_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sweep_active,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [21:0] rsp_data,
  output logic        head_valid,
  output logic [35:0] head_data,
  input  logic        head_grant,
  input  logic        result_valid,
  input  logic [5:0]  result_tag,
  input  logic [11:0] result_index,
  input  logic [15:0] result_prior,
  input  logic [15:0] result_value,
  output logic        lane_valid,
  output logic [11:0] lane_index,
  output logic [15:0] lane_value
);

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // The head is a register of its own, so arbitration starts from flops.
  logic        ready;
  logic        accept;
  logic        hold_head;
  logic        second_valid;
  logic [35:0] second_data;
  logic        second_valid_next;

  assign accept            = req_valid & ready;
  assign hold_head         = head_valid & ~head_grant;
  assign second_valid_next = hold_head & (second_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= hold_head | second_valid | accept;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_head) begin
      head_data <= second_valid ? second_data : req_data;
    end
    if (!second_valid) begin
      second_data <= req_data;
    end
  end

  // ==========================================================================
  // Credits and ready
  // ==========================================================================

  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       response_taken;

  assign outstanding_next = outstanding + {3'b0, accept} - {3'b0, response_taken};

  // Ready is decided one cycle ahead from the state after this edge, so it
  // never depends on the grant of the cycle in which it is shown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      ready       <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready       <= ~sweep_active & ~second_valid_next & ~outstanding_next[3];
    end
  end

  // The synchronizer output falls as soon as the reset pin does, so the
  // handshake outputs drop without waiting for an edge.
  assign req_ready = ready & rst_n;

  // ==========================================================================
  // Response queue
  // ==========================================================================

  // The pins are driven by an ungated output register. Up to seven older
  // responses wait behind it in clock-gated slots, one gate a slot.
  logic         output_valid;
  logic [21:0]  output_data;
  logic         output_free;
  logic [153:0] slot_data;
  logic [6:0]   slot_clk;
  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  logic [2:0]   stored;
  logic         store_empty;
  logic         store_push;
  logic         store_pop;
  logic [21:0]  store_head;

  assign response_taken = output_valid & rsp_ready;
  assign output_free    = ~output_valid | rsp_ready;
  assign store_empty    = (stored == 3'd0);
  assign store_pop      = output_free & ~store_empty;
  assign store_push     = result_valid & ~(output_free & store_empty);

  for (genvar i = 0; i < 7; i++) begin : g_slot
    cs_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_push & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [21:0] entry;

    always_ff @(posedge slot_clk[i]) begin
      entry <= {result_tag, result_prior};
    end

    assign slot_data[i*22 +: 22] = entry;
  end

  always_comb begin
    store_head = 22'b0;
    for (int i = 0; i < 7; i++) begin
      store_head = store_head | ({22{read_slot[i]}} & slot_data[i*22 +: 22]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      write_slot   <= 7'b1;
      read_slot    <= 7'b1;
      stored       <= 3'd0;
    end else begin
      output_valid <= ~output_free | ~store_empty | result_valid;
      if (store_push) begin
        write_slot <= {write_slot[5:0], write_slot[6]};
      end
      if (store_pop) begin
        read_slot <= {read_slot[5:0], read_slot[6]};
      end
      stored <= stored + {2'b0, store_push} - {2'b0, store_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_data <= store_empty ? {result_tag, result_prior} : store_head;
    end
  end

  assign rsp_valid = output_valid & rst_n;
  assign rsp_data  = output_data;

  // ==========================================================================
  // Update lane
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= result_index;
    lane_value <= result_value;
  end

endmodule
