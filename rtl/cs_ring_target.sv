// ============================================================================
// cs_ring_target.sv : core side of the ring access and register decode
// ============================================================================

module cs_ring_target #(
  parameter int MONITORS = 32
) (
  input  logic                clk_core,
  input  logic                core_rst_n,

  // from the ring node, held while request is high
  input  logic                request,
  input  logic [15:0]         address,
  input  logic                write,

  // to the ring node, held while acknowledge is high
  output logic                acknowledge,
  output logic [63:0]         read_data,
  output logic [2:0]          status,

  // monitor registers
  output logic [MONITORS-1:0] monitor_select,
  output logic [1:0]          register_select,
  output logic                config_write,
  output logic                control_write,
  input  logic [63:0]         monitor_data,
  input  logic                config_writable,
`ifdef CACIQUE_FINAL
  input  logic                field_hold,
`endif

  // payload entries
  output logic [1:0]          pay_enable,
  input  logic [63:0]         pay_read_data0,
  input  logic [63:0]         pay_read_data1
);

  localparam logic [2:0] STATUS_OK          = 3'd1;
  localparam logic [2:0] STATUS_REFUSED     = 3'd3;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd4;

`ifdef CACIQUE_FINAL
  localparam logic REVISION = 1'b1;
`else
  localparam logic REVISION = 1'b0;
`endif

  localparam logic [63:0] BLOCK_ID = {32'h43534E43, 23'd0, REVISION, 8'(MONITORS)};

  localparam logic [1:0] REGISTER_CONFIG  = 2'd0;
  localparam logic [1:0] REGISTER_CONTROL = 2'd1;
  localparam logic [1:0] REGISTER_STATUS  = 2'd2;
  localparam logic [1:0] REGISTER_NONE    = 2'd3;

  logic       request_sync;
  logic       request_before;
  logic       start;
  logic       finish;
`ifdef CACIQUE_FINAL
  logic       field_read;
  logic       field_wait;
`endif

  logic       block_id;
  logic       monitor_page;
  logic [5:0] monitor_number;
  logic       monitor_present;
  logic       monitor_register;
  logic       pay_page0;
  logic       pay_page1;
  logic       refused;
  logic [2:0] access_status;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  cs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Only a request seen low and then high starts an access. The history
  // resets high, so a request left over from before a core reset is skipped.
`ifdef CACIQUE_FINAL
  assign start = request_sync & ~request_before & ~field_wait;
`else
  assign start = request_sync & ~request_before;
`endif

`ifdef CACIQUE_FINAL

  // A read that takes the array's MON_CFG or MON_CTRL word waits while the
  // re-read unit holds the array's register select. That includes reads
  // answered NO_REGISTER outside the monitor page, which must return zero.
  // The history stays low meanwhile, so the read starts at the first edge
  // after the unit lets go.
  assign field_read = ~write & ~block_id & ~pay_page0 & ~pay_page1
                    & ((register_select == REGISTER_CONFIG) | (register_select == REGISTER_CONTROL));
  assign field_wait = request_sync & ~request_before & field_hold & field_read;

`endif

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_before <= 1'b1;
      finish         <= 1'b0;
      acknowledge    <= 1'b0;
    end else begin
`ifdef CACIQUE_FINAL
      request_before <= request_sync & ~field_wait;
`else
      request_before <= request_sync;
`endif
      finish         <= start;
      acknowledge    <= finish | (acknowledge & request_sync);
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign block_id         = address == 16'h0000;
  assign monitor_page     = address[15:8] == 8'h01;
  assign monitor_number   = address[7:2];
  assign monitor_present  = monitor_page & (monitor_number < 6'(MONITORS));
  assign register_select  = address[1:0];
  assign monitor_register = monitor_present & (register_select != REGISTER_NONE);
  assign pay_page0        = address[15:8] == 8'h10;
  assign pay_page1        = address[15:8] == 8'h11;

  for (genvar m = 0; m < MONITORS; m++) begin : g_select
    assign monitor_select[m] = monitor_page & (monitor_number == 6'(m));
  end

  // writes to read-only registers and busy monitors
  assign refused = write & (block_id | (register_select == REGISTER_STATUS) | ((register_select == REGISTER_CONFIG) & ~config_writable));

  always_comb begin
    if (block_id | monitor_register) begin
      access_status = refused ? STATUS_REFUSED : STATUS_OK;
    end else if (pay_page0 | pay_page1) begin
      access_status = STATUS_OK;
    end else begin
      access_status = STATUS_NO_REGISTER;
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  assign config_write  = start & write & monitor_present & (register_select == REGISTER_CONFIG);
  assign control_write = start & write & monitor_present & (register_select == REGISTER_CONTROL);
  assign pay_enable[0] = start & pay_page0;
  assign pay_enable[1] = start & pay_page1;

  // register values at the access edge, SRAM words one edge later
  always_ff @(posedge clk_core) begin
    if (start) begin
      read_data <= block_id ? BLOCK_ID : monitor_data;
      status    <= access_status;
    end else if (finish & ~write & (pay_page0 | pay_page1)) begin
      read_data <= pay_page0 ? pay_read_data0 : pay_read_data1;
    end
  end

endmodule
