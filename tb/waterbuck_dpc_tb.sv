// Self-checking top-level testbench of waterbuck_dpc
module waterbuck_dpc_tb;
  import dpc_model_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.909;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;

  // west: transaction layer
  logic w_in_valid = 1'b0;
  logic w_in_sop = 1'b0;
  logic w_in_eop = 1'b0;
  logic [1:0] w_in_port = 2'd0;
  logic [127:0] w_in_hdr = 128'h0;
  logic [511:0] w_in_data = 512'h0;
  logic [31:0] w_in_prefix = 32'h0;
  logic [31:0] w_in_ecrc = 32'h0;
  wire w_in_ready;
  wire w_in_np_credit;
  wire w_out_valid;
  logic w_out_ready = 1'b0;
  wire w_out_sop;
  wire w_out_eop;
  wire [1:0] w_out_port;
  wire [127:0] w_out_hdr;
  wire [511:0] w_out_data;
  wire [3:0] w_contain;

  // east: fabric agent
  wire e_req_valid;
  logic e_req_ready = 1'b0;
  wire e_req_sop;
  wire e_req_eop;
  wire [1:0] e_req_port;
  wire [127:0] e_req_hdr;
  wire [511:0] e_req_data;
  wire [31:0] e_req_prefix;
  logic e_cpl_valid = 1'b0;
  wire e_cpl_ready;
  logic e_cpl_sop = 1'b0;
  logic e_cpl_eop = 1'b0;
  logic [1:0] e_cpl_port = 2'd0;
  logic [127:0] e_cpl_hdr = 128'h0;
  logic [511:0] e_cpl_data = 512'h0;
  logic e_cpl_flushed = 1'b1;
  logic e_hreq_valid = 1'b0;
  wire e_hreq_ready;
  logic [1:0] e_hreq_port = 2'd0;
  logic [127:0] e_hreq_hdr = 128'h0;
  logic [31:0] e_hreq_data = 32'h0;
  wire e_scpl_valid;
  logic e_scpl_ready = 1'b0;
  wire [1:0] e_scpl_port;
  wire [127:0] e_scpl_hdr;

  // north: APB and RAS
  logic [11:0] apb_paddr = 12'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire ras_err_cor;
  wire ras_err_nonfatal;
  wire ras_err_fatal;
  wire ras_irq;
  wire [3:0] ras_contained;

  // scan held off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  waterbuck_dpc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_in_valid(w_in_valid),
    .w_in_ready(w_in_ready),
    .w_in_sop(w_in_sop),
    .w_in_eop(w_in_eop),
    .w_in_port(w_in_port),
    .w_in_hdr(w_in_hdr),
    .w_in_data(w_in_data),
    .w_in_prefix(w_in_prefix),
    .w_in_ecrc(w_in_ecrc),
    .w_in_np_credit(w_in_np_credit),
    .w_out_valid(w_out_valid),
    .w_out_ready(w_out_ready),
    .w_out_sop(w_out_sop),
    .w_out_eop(w_out_eop),
    .w_out_port(w_out_port),
    .w_out_hdr(w_out_hdr),
    .w_out_data(w_out_data),
    .w_contain(w_contain),
    .e_req_valid(e_req_valid),
    .e_req_ready(e_req_ready),
    .e_req_sop(e_req_sop),
    .e_req_eop(e_req_eop),
    .e_req_port(e_req_port),
    .e_req_hdr(e_req_hdr),
    .e_req_data(e_req_data),
    .e_req_prefix(e_req_prefix),
    .e_cpl_valid(e_cpl_valid),
    .e_cpl_ready(e_cpl_ready),
    .e_cpl_sop(e_cpl_sop),
    .e_cpl_eop(e_cpl_eop),
    .e_cpl_port(e_cpl_port),
    .e_cpl_hdr(e_cpl_hdr),
    .e_cpl_data(e_cpl_data),
    .e_cpl_flushed(e_cpl_flushed),
    .e_hreq_valid(e_hreq_valid),
    .e_hreq_ready(e_hreq_ready),
    .e_hreq_port(e_hreq_port),
    .e_hreq_hdr(e_hreq_hdr),
    .e_hreq_data(e_hreq_data),
    .e_scpl_valid(e_scpl_valid),
    .e_scpl_ready(e_scpl_ready),
    .e_scpl_port(e_scpl_port),
    .e_scpl_hdr(e_scpl_hdr),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ras_err_cor(ras_err_cor),
    .ras_err_nonfatal(ras_err_nonfatal),
    .ras_err_fatal(ras_err_fatal),
    .ras_irq(ras_irq),
    .ras_contained(ras_contained)
  );

  dpc_model model = new();

  // run control
  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  // a run stops after this many failures (+max_failures=N)
  int max_failures = 20;
  bit finished = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    if ($test$plusargs("verbose")) verbose = 1;
    void'($value$plusargs("max_failures=%d", max_failures));
  end

  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #1.1;
    forever begin
      #2.5 pclk = 1'b1;
      #2.5 pclk = 1'b0;
    end
  end

  `include "dpc_tb_agents.svh"
  `include "dpc_tb_checks.svh"
  `include "dpc_tb_tests.svh"

  // one bench step per core cycle: inputs accepted, outputs seen, checks, next drive
  always @(posedge clk) begin
    cycle = cycle + 1;
    now = cycle;
    if (w_in_ready) open_now = open_now + 1;
    check_contain_edges();
    monitor_ecpl();
    monitor_ehreq();
    monitor_win();
    monitor_ereq();
    monitor_wout();
    monitor_escpl();
    check_cycle();
    plan_win();
    plan_ecpl();
    plan_ehreq();
    plan_ready();
    if (fail_count > max_failures) finish_run();
    if (cycle > watchdog_cycles && !finished) begin
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    check_pclk();
  end

  // inputs change away from the sampling edge
  always @(negedge clk) begin
    drive_inputs();
  end

  initial begin
    run_test();
  end

  final begin
    if (!finished) $display("BENCH FAIL simulation ended before the test finished");
  end

endmodule
