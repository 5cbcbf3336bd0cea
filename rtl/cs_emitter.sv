// ============================================================================
// cs_emitter.sv : list reader, payload SRAM and output buffer
// ============================================================================

module cs_emitter #(
  parameter int MONITORS = 32,
  parameter int EMITTER  = 0
) (
  input  logic                  clk_core,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // monitors
  input  logic [MONITORS-1:0]   owed_nonzero,
  input  logic [MONITORS-1:0]   emitter,
  input  logic [MONITORS*8-1:0] list_base,
  input  logic [MONITORS*4-1:0] list_length,
  output logic [MONITORS-1:0]   take,
  output logic [MONITORS-1:0]   reading,

  // ring access, one cycle ahead of the list reads
  input  logic                  ring_enable,
  input  logic                  ring_write,
  input  logic [7:0]            ring_address,
  input  logic [63:0]           ring_write_data,
  output logic [63:0]           read_data,

  // payload channel
  output logic                  pay_valid,
  input  logic                  pay_ready,
  output logic [63:0]           pay_data
);

  // prefix depth, enough for 64 monitors
  localparam int STAGES = 6;

  logic [MONITORS-1:0]           request;
  logic [MONITORS-1:0]           masked;
  logic [STAGES:0][MONITORS-1:0] below_masked;
  logic [STAGES:0][MONITORS-1:0] below_request;
  logic                          masked_any;
  logic                          request_any;
  logic [MONITORS-1:0]           grant;
  logic [MONITORS-1:0]           last;
  logic [MONITORS-1:0]           higher;
  logic [MONITORS-1:0]           higher_next;
  logic [7:0]                    selected_base;
  logic [3:0]                    selected_length;

  logic                          active;
  logic [7:0]                    address;
  logic [3:0]                    left;
  logic                          slot_free;
  logic                          read_slot;
  logic                          list_read;
  logic                          pick;
  logic                          emitter_read;
  logic                          in_flight;

  logic [1:0]                    count;
  logic [1:0]                    count_after_pop;
  logic                          buffer_valid;
  logic                          pop;
  logic [2:0][63:0]              entry;

  logic                          ram_enable;
  logic                          ram_write;
  logic [7:0]                    ram_address;

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  // higher marks the monitors after the one taken last
  assign request = owed_nonzero & (EMITTER != 0 ? emitter : ~emitter);
  assign masked  = request & higher;

  // any request below each monitor, in log depth
  assign below_masked[0]  = {masked[MONITORS-2:0], 1'b0};
  assign below_request[0] = {request[MONITORS-2:0], 1'b0};

  for (genvar s = 0; s < STAGES; s++) begin : g_prefix
    for (genvar m = 0; m < MONITORS; m++) begin : g_bit
      if (m >= (2 ** s)) begin : g_or
        assign below_masked[s+1][m]  = below_masked[s][m] | below_masked[s][m-(2**s)];
        assign below_request[s+1][m] = below_request[s][m] | below_request[s][m-(2**s)];
      end else begin : g_copy
        assign below_masked[s+1][m]  = below_masked[s][m];
        assign below_request[s+1][m] = below_request[s][m];
      end
    end
  end

  assign masked_any  = below_masked[STAGES][MONITORS-1] | masked[MONITORS-1];
  assign request_any = below_request[STAGES][MONITORS-1] | request[MONITORS-1];
  assign grant       = masked_any ? (masked & ~below_masked[STAGES]) : (request & ~below_request[STAGES]);
  assign higher_next = masked_any ? below_masked[STAGES] : below_request[STAGES];

  // list of the granted monitor
  always_comb begin
    selected_base   = '0;
    selected_length = '0;
    for (int m = 0; m < MONITORS; m++) begin
      selected_base   = selected_base | (list_base[m*8 +: 8] & {8{grant[m]}});
      selected_length = selected_length | (list_length[m*4 +: 4] & {4{grant[m]}});
    end
  end

  // monitor taken last, decoded from higher
  assign last[MONITORS-1] = ~higher[MONITORS-1];

  for (genvar m = 0; m < MONITORS - 1; m++) begin : g_last
    assign last[m] = ~higher[m] & higher[m+1];
  end

  assign reading = last & {MONITORS{active}};
  assign take    = grant & {MONITORS{pick}};

  // ==========================================================================
  // List read
  // ==========================================================================

  // A read needs a free slot counting the one in flight but not the entry
  // that leaves at this edge, so pay_ready never reaches the SRAM.
  assign slot_free    = ~count[1] | (~count[0] & ~in_flight);
  assign read_slot    = slot_free & ~ring_enable;
  assign list_read    = read_slot & active;
  assign pick         = read_slot & ~active & request_any;
  assign emitter_read = list_read | pick;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      higher <= '0;
    end else if (pick) begin
      active <= selected_length != 4'd0;
      higher <= higher_next;
    end else if (list_read) begin
      active <= left != 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pick) begin
      address <= selected_base + 8'd1;
      left    <= selected_length;
    end else if (list_read) begin
      address <= address + 8'd1;
      left    <= left - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= emitter_read;
    end
  end

  // ==========================================================================
  // Payload SRAM
  // ==========================================================================

  assign ram_enable  = ring_enable | emitter_read;
  assign ram_write   = ring_enable & ring_write;
  assign ram_address = ring_enable ? ring_address : (active ? address : selected_base);

  cs_payload_ram u_ram (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ring_write_data),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  assign pop             = buffer_valid & pay_ready;
  assign count_after_pop = count - {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count        <= 2'd0;
      buffer_valid <= 1'b0;
    end else begin
      count        <= count_after_pop + {1'b0, in_flight};
      buffer_valid <= (count_after_pop != 2'd0) | in_flight;
    end
  end

  // Entry 0 is the head, and a read lands behind the last entry kept. Both
  // outcomes of pop are formed from registers first, so pay_ready drives
  // only the last mux level of each entry.
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        load_kept;
    logic        load_moved;
    logic [63:0] next_entry;
    logic [63:0] kept;
    logic [63:0] moved;

    if (i < 2) begin : g_shift
      assign next_entry = entry[i+1];
    end else begin : g_last_entry
      assign next_entry = entry[i];
    end

    assign load_kept  = in_flight & (count == 2'(i));
    assign load_moved = in_flight & (count == 2'(i + 1));
    assign kept       = load_kept ? read_data : entry[i];
    assign moved      = load_moved ? read_data : next_entry;

    always_ff @(posedge clk_core) begin
      entry[i] <= pop ? moved : kept;
    end
  end

  assign pay_valid = buffer_valid & core_rst_n;
  assign pay_data  = entry[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_grant_onehot : assert property (@(posedge clk_core) disable iff (!core_rst_n) (grant & (grant - 1'b1)) == '0);

  a_buffer_room : assert property (@(posedge clk_core) disable iff (!core_rst_n) !(in_flight & (count_after_pop == 2'd3)));

  a_valid_count : assert property (@(posedge clk_core) disable iff (!core_rst_n) buffer_valid == (count != 2'd0));

endmodule
