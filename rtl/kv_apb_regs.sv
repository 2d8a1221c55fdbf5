module kv_apb_regs
  import kv_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                transfer_request,
  output logic [PERIOD_W-1:0] transfer_period,
  output logic [BUDGET_W-1:0] transfer_budget,
  output logic [ADDR_W-1:0]   transfer_scale_base,
  output logic                transfer_clear,
  output logic                transfer_reload,
  input  logic                transfer_ack,
  input  logic                reload_request,
  input  logic [2*SLICES:0]   core_status,
  input  logic [EPOCH_W-1:0]  core_epoch_gray
);

  localparam logic [11:0] STEP_PERIOD_ADDR  = 12'h000;
  localparam logic [11:0] STEP_BUDGET_ADDR  = 12'h004;
  localparam logic [11:0] SCALE_BASE_ADDR   = 12'h008;
  localparam logic [11:0] STATUS_ADDR       = 12'h00c;
  localparam logic [11:0] STATUS_CLEAR_ADDR = 12'h010;
  localparam logic [11:0] EPOCH_ADDR        = 12'h014;

  logic [PERIOD_W-1:0] step_period;
  logic [BUDGET_W-1:0] step_budget;
  logic [ADDR_W-1:0]   scale_base;
  logic                clear_pending;
  logic                dirty;
  logic                changed;

  logic                ack_sync;
  logic                reload_sync;
  logic [2*SLICES:0]   status_sync;
  logic [EPOCH_W-1:0]  epoch_gray_sync;
  logic [EPOCH_W-1:0]  epoch;

  logic                access;
  logic                write;
  logic                known;
  logic                read_only;
  logic                start;

  // pready is the released APB reset, so every access waits out the reset
  assign apb_pready = rst_n;
  assign access = apb_psel & apb_penable & apb_pready;
  assign write = access & apb_pwrite & !apb_pslverr;

  // decode
  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    apb_prdata = 32'd0;
    case (apb_paddr)
      STEP_PERIOD_ADDR: apb_prdata = 32'(step_period);
      STEP_BUDGET_ADDR: apb_prdata = 32'(step_budget);
      SCALE_BASE_ADDR: apb_prdata = 32'(scale_base);
      STATUS_ADDR: begin
        apb_prdata = {8'd0, status_sync[2*SLICES:1], 7'd0, status_sync[0]};
        read_only = 1'b1;
      end
      STATUS_CLEAR_ADDR: apb_prdata = 32'd0;
      EPOCH_ADDR: begin
        apb_prdata = 32'(epoch);
        read_only = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  assign apb_pslverr = apb_psel & apb_penable & (!known | (apb_pwrite & read_only));

  // registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      step_period <= PERIOD_W'(4096);
      step_budget <= BUDGET_W'(4095);
      scale_base <= '0;
    end else if (write) begin
      case (apb_paddr)
        STEP_PERIOD_ADDR: step_period <= apb_pwdata[PERIOD_W-1:0];
        STEP_BUDGET_ADDR: step_budget <= apb_pwdata[BUDGET_W-1:0];
        SCALE_BASE_ADDR: scale_base <= apb_pwdata[ADDR_W-1:0];
        default: ;
      endcase
    end
  end

  // a write that changes a value, or any STATUS_CLEAR write, asks for a transfer
  always_comb begin
    changed = 1'b0;
    if (write) begin
      case (apb_paddr)
        STEP_PERIOD_ADDR: changed = apb_pwdata[PERIOD_W-1:0] != step_period;
        STEP_BUDGET_ADDR: changed = apb_pwdata[BUDGET_W-1:0] != step_budget;
        SCALE_BASE_ADDR: changed = apb_pwdata[ADDR_W-1:0] != scale_base;
        STATUS_CLEAR_ADDR: changed = 1'b1;
        default: changed = 1'b0;
      endcase
    end
  end

  // transfer to the core
  kv_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (transfer_ack),
    .q   (ack_sync)
  );

  kv_sync #(.WIDTH(1)) u_reload_sync (
    .clk (pclk),
    .d   (reload_request),
    .q   (reload_sync)
  );

  assign start = !transfer_request & !ack_sync & (dirty | reload_sync);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
      dirty <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (start) begin
        transfer_request <= 1'b1;
      end else if (ack_sync) begin
        transfer_request <= 1'b0;
      end
      dirty <= changed | (dirty & !start);
      clear_pending <= (write & apb_paddr == STATUS_CLEAR_ADDR) | (clear_pending & !start);
    end
  end

  // held from one start to the next, and kept through an APB reset so that a
  // core still reading it sees a stable value
  // transfer_reload marks a transfer started after the core asked for a reload,
  // because one already in flight through a core reset can carry older values
  always_ff @(posedge pclk) begin
    if (start) begin
      transfer_period <= step_period;
      transfer_budget <= step_budget;
      transfer_scale_base <= scale_base;
      transfer_clear <= clear_pending;
      transfer_reload <= reload_sync;
    end
  end

  // status and epoch from the core
  for (genvar i = 0; i <= 2 * SLICES; i++) begin : g_status_sync
    kv_sync #(.WIDTH(1)) u_status_sync (
      .clk (pclk),
      .d   (core_status[i]),
      .q   (status_sync[i])
    );
  end

  kv_sync #(.WIDTH(EPOCH_W)) u_epoch_sync (
    .clk (pclk),
    .d   (core_epoch_gray),
    .q   (epoch_gray_sync)
  );

  assign epoch = {epoch_gray_sync[1], epoch_gray_sync[1] ^ epoch_gray_sync[0]};

endmodule
