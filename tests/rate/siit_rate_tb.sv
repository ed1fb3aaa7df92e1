// Top of the lane rate check.
module siit_rate_tb;
  import siit_model_pkg::*;
  import siit_tb_pkg::*;
  import siit_rate_pkg::*;

  siit_tb_pins pins ();
  siit_rate_bench bench;
  real         period_ns = 0.8889;
  logic        scan_en = 1'b0;
  logic [79:0] scan_in = 80'h0;
  wire  [79:0] scan_out;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.core_clk = 1'b0;
    forever #(period_ns / 2.0) pins.core_clk = ~pins.core_clk;
  end

  // The APB clock starts at an odd phase so that the two clocks drift against each other.
  initial begin
    pins.apb_pclk = 1'b0;
    #3.3;
    forever #5.0 pins.apb_pclk = ~pins.apb_pclk;
  end

  // DUT
  siit dut (
    .core_clk       (pins.core_clk),
    .core_rst_n     (pins.core_rst_n),
    .apb_pclk       (pins.apb_pclk),
    .apb_presetn    (pins.apb_presetn),
    .apb_psel       (pins.apb_psel),
    .apb_penable    (pins.apb_penable),
    .apb_pwrite     (pins.apb_pwrite),
    .apb_paddr      (pins.apb_paddr),
    .apb_pwdata     (pins.apb_pwdata),
    .apb_pready     (pins.apb_pready),
    .apb_prdata     (pins.apb_prdata),
    .apb_pslverr    (pins.apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in0_tdata      (pins.in_tdata[0]),
    .in0_tkeep      (pins.in_tkeep[0]),
    .in0_tlast      (pins.in_tlast[0]),
    .in0_tvalid     (pins.in_tvalid[0]),
    .in0_tready     (pins.in_tready[0]),
    .in1_tdata      (pins.in_tdata[1]),
    .in1_tkeep      (pins.in_tkeep[1]),
    .in1_tlast      (pins.in_tlast[1]),
    .in1_tvalid     (pins.in_tvalid[1]),
    .in1_tready     (pins.in_tready[1]),
    .in2_tdata      (pins.in_tdata[2]),
    .in2_tkeep      (pins.in_tkeep[2]),
    .in2_tlast      (pins.in_tlast[2]),
    .in2_tvalid     (pins.in_tvalid[2]),
    .in2_tready     (pins.in_tready[2]),
    .in3_tdata      (pins.in_tdata[3]),
    .in3_tkeep      (pins.in_tkeep[3]),
    .in3_tlast      (pins.in_tlast[3]),
    .in3_tvalid     (pins.in_tvalid[3]),
    .in3_tready     (pins.in_tready[3]),
    .out0_tdata     (pins.out_tdata[0]),
    .out0_tkeep     (pins.out_tkeep[0]),
    .out0_tlast     (pins.out_tlast[0]),
    .out0_tvalid    (pins.out_tvalid[0]),
    .out0_exc_valid (pins.out_exc_valid[0]),
    .out0_exc_code  (pins.out_exc_code[0]),
    .out0_tready    (pins.out_tready[0]),
    .out1_tdata     (pins.out_tdata[1]),
    .out1_tkeep     (pins.out_tkeep[1]),
    .out1_tlast     (pins.out_tlast[1]),
    .out1_tvalid    (pins.out_tvalid[1]),
    .out1_exc_valid (pins.out_exc_valid[1]),
    .out1_exc_code  (pins.out_exc_code[1]),
    .out1_tready    (pins.out_tready[1]),
    .out2_tdata     (pins.out_tdata[2]),
    .out2_tkeep     (pins.out_tkeep[2]),
    .out2_tlast     (pins.out_tlast[2]),
    .out2_tvalid    (pins.out_tvalid[2]),
    .out2_exc_valid (pins.out_exc_valid[2]),
    .out2_exc_code  (pins.out_exc_code[2]),
    .out2_tready    (pins.out_tready[2]),
    .out3_tdata     (pins.out_tdata[3]),
    .out3_tkeep     (pins.out_tkeep[3]),
    .out3_tlast     (pins.out_tlast[3]),
    .out3_tvalid    (pins.out_tvalid[3]),
    .out3_exc_valid (pins.out_exc_valid[3]),
    .out3_exc_code  (pins.out_exc_code[3]),
    .out3_tready    (pins.out_tready[3])
  );

  // BENCH
  initial begin
    pins.core_rst_n = 1'b0;
    pins.apb_presetn = 1'b0;
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = 1'b0;
    pins.apb_paddr = 12'h000;
    pins.apb_pwdata = 32'h0;
    pins.apb_kick = 1'b0;
    pins.in_tdata = '0;
    pins.in_tkeep = '0;
    pins.in_tlast = '0;
    pins.in_tvalid = '0;
    pins.out_tready = '1;
    bench = new();
    bench.vif = pins;
    bench.period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    fork
      bench.apb_server();
    join_none
    bench.run_rate();
  end

  always @(posedge pins.core_clk)
    if (bench != null)
      bench.core_posedge();

  always @(negedge pins.core_clk)
    if (bench != null)
      bench.core_negedge();

  always @(posedge pins.apb_pclk)
    if (bench != null)
      bench.apb_posedge();

  always @(negedge pins.apb_presetn)
    if (bench != null)
      bench.apb_reset();

endmodule
