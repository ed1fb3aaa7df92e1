// Four-state check that the control outputs of the top stay known from the reset release on.
`timescale 1ns/1ps
module siit_xcheck_tb;
  import siit_model_pkg::*;
  import siit_tb_pkg::*;

  localparam real CORE_PERIOD_NS  = 0.8889;
  localparam real RESET_NS        = 40.0;      // the minimum pulse, 4 apb_pclk periods
  localparam int  IDLE_CYCLES     = 300;
  localparam int  DRAIN_CYCLES    = 40;        // quiet cycles that end a traffic phase
  localparam int  WATCHDOG_CYCLES = 30000;
  localparam int  ERROR_LIMIT     = 10;

  siit_tb_pins pins ();
  logic        scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  wire  [79:0] scan_out;

  string       fault = "none";
  bit          checking = 1'b0;
  longint      cycle = 0;
  longint      checked_edges = 0;
  int          errors = 0;

  // Traffic state per lane
  datagram     queue [4][$];
  datagram     current [4];
  int          beat [4];
  logic [3:0]  ready_seen = '0;
  int          sent [4];
  int          packets [4];
  longint      quiet_cycles = 0;
  int          x_cycles = 0;             // cycles of x on in0_tvalid under +fault=x_tvalid

  // CLOCKS
  initial begin
    pins.core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) pins.core_clk = ~pins.core_clk;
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

  // KNOWN-VALUE CHECKS
  function automatic void unknown(string port);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("unknown: %s has x or z bits, %0d core_clk edges after the first release", port, checked_edges);
    if (errors == ERROR_LIMIT) begin
      $display("XCHECK FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Every 1-bit output is a control output. A bus is checked only where its qualifier is 1.
  function automatic void check_outputs();
    if ($isunknown(pins.apb_pready))
      unknown("apb_pready");
    if ($isunknown(pins.apb_pslverr))
      unknown("apb_pslverr");
    if (pins.apb_psel && pins.apb_penable && !pins.apb_pwrite && pins.apb_pready === 1'b1
        && $isunknown(pins.apb_prdata))
      unknown("apb_prdata");
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(pins.in_tready[lane]))
        unknown($sformatf("in%0d_tready", lane));
      if ($isunknown(pins.out_tvalid[lane]))
        unknown($sformatf("out%0d_tvalid", lane));
      if ($isunknown(pins.out_tlast[lane]))
        unknown($sformatf("out%0d_tlast", lane));
      if ($isunknown(pins.out_exc_valid[lane]))
        unknown($sformatf("out%0d_exc_valid", lane));
      if (pins.out_tvalid[lane] === 1'b1) begin
        if ($isunknown(pins.out_tkeep[lane]))
          unknown($sformatf("out%0d_tkeep", lane));
        if ($isunknown(pins.out_exc_code[lane]))
          unknown($sformatf("out%0d_exc_code", lane));
        for (int i = 0; i < 64; i++)
          if (pins.out_tkeep[lane][i] === 1'b1 && $isunknown(pins.out_tdata[lane][8*i +: 8]))
            unknown($sformatf("out%0d_tdata byte %0d", lane, i));
      end
    end
  endfunction

  // STREAMS
  // Outputs are sampled on the falling edge of core_clk, then the inputs for the next rising
  // edge are driven.
  function automatic void drive_ingress(int lane);
    if (pins.in_tvalid[lane] === 1'b1 && ready_seen[lane]) begin
      beat[lane]++;
      if (beat[lane] == current[lane].beats()) begin
        sent[lane]++;
        current[lane] = null;
      end
    end
    if (fault == "x_tvalid" && lane == 0 && sent[0] == 2 && x_cycles < 3) begin
      pins.in_tvalid[0] = 1'bx;
      x_cycles++;
      ready_seen[0] = 1'b0;
      return;
    end
    if (current[lane] == null && queue[lane].size() != 0 && $urandom_range(3) != 0) begin
      current[lane] = queue[lane].pop_front();
      beat[lane] = 0;
    end
    if (current[lane] != null) begin
      pins.in_tvalid[lane] = 1'b1;
      pins.in_tdata[lane] = current[lane].beat_data(beat[lane]);
      pins.in_tkeep[lane] = current[lane].beat_keep(beat[lane]);
      pins.in_tlast[lane] = (beat[lane] == current[lane].beats() - 1);
    end else begin
      pins.in_tvalid[lane] = 1'b0;
      pins.in_tlast[lane] = 1'b0;
    end
    ready_seen[lane] = (pins.in_tready[lane] === 1'b1);
  endfunction

  function automatic void drive_egress(int lane);
    pins.out_tready[lane] = ($urandom_range(3) != 0);
    if (pins.out_tvalid[lane] === 1'b1 && pins.out_tready[lane] && pins.out_tlast[lane] === 1'b1)
      packets[lane]++;
  endfunction

  function automatic void abandon_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      queue[lane].delete();
      current[lane] = null;
      pins.in_tvalid[lane] = 1'b0;
      pins.in_tlast[lane] = 1'b0;
    end
  endfunction

  always @(negedge pins.core_clk) begin
    cycle++;
    if (checking) begin
      checked_edges++;
      check_outputs();
    end
    if (pins.core_rst_n !== 1'b1)
      abandon_traffic();
    else
      for (int lane = 0; lane < 4; lane++)
        drive_ingress(lane);
    for (int lane = 0; lane < 4; lane++)
      drive_egress(lane);
    if (pins.in_tvalid === '0 && pins.out_tvalid === '0)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    if (cycle > WATCHDOG_CYCLES)
      $fatal(1, "watchdog: the run took over %0d core_clk cycles", WATCHDOG_CYCLES);
  end

  // APB MASTER
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge pins.apb_pclk);
    pins.apb_psel = 1'b1;
    pins.apb_penable = 1'b0;
    pins.apb_pwrite = write;
    pins.apb_paddr = addr;
    pins.apb_pwdata = wdata;
    @(negedge pins.apb_pclk);
    pins.apb_penable = 1'b1;
    while (pins.apb_pready !== 1'b1) begin
      @(negedge pins.apb_pclk);
      waits++;
      if (waits > 400)
        $fatal(1, "APB access to %03h has no pready after %0d cycles", addr, waits);
    end
    rdata = pins.apb_prdata;
    error = pins.apb_pslverr;
    @(negedge pins.apb_pclk);
    pins.apb_psel = 1'b0;
    pins.apb_penable = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    apb_access(1'b1, addr, value, rdata, error);
    if (error)
      $error("write of %08h to %03h ended with pslverr", value, addr);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    bit error;
    apb_access(1'b0, addr, 32'h0, value, error);
    if (error)
      $error("read of %03h ended with pslverr", addr);
  endtask

  task automatic wait_ready();
    bit [31:0] value;
    int        polls = 0;
    do begin
      reg_read(STATUS, value);
      if (++polls > 100)
        $fatal(1, "STATUS never shows the table ready");
    end while (value[0] !== 1'b1);
  endtask

  task automatic table_add(bit [31:0] key, bit [127:0] address, bit [15:0] mtu);
    bit [31:0] value;
    int        polls = 0;
    reg_write(TBL_ROW, {22'b0, row_of(key)});
    reg_write(TBL_KEY, key);
    for (int i = 0; i < 4; i++)
      reg_write(TBL_ADDR0 + 4*i, address[127 - 32*i -: 32]);
    reg_write(TBL_MTU, {1'b1, 15'b0, mtu});
    reg_write(TBL_CMD, 32'd1);
    do begin
      reg_read(TBL_CMD, value);
      if (++polls > 60)
        $fatal(1, "TBL_CMD stays busy");
    end while (value[31] !== 1'b0);
  endtask

  // TRAFFIC
  // Six datagrams a lane: translated, cut, and with a first-beat or last-beat exception.
  function automatic void queue_traffic();
    datagram dgram;
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] source = {8'd10, 8'(lane), 16'h0001};
      queue[lane].push_back(build(100, 8'd6, source, 32'hC0000201, 1'b1));
      queue[lane].push_back(build(300, 8'd17, source, 32'hC0000202));
      queue[lane].push_back(build(2000, 8'd6, source, 32'hC0000203));
      dgram = build(60, 8'd17, source, 32'hC0000204);
      dgram.data[10] ^= 8'h01;
      queue[lane].push_back(dgram);
      queue[lane].push_back(build(80, 8'd6, source, 32'hC0000205, 1'b0, 1'b0, 0, 1));
      dgram = build(200, 8'd50, source, 32'hC0000206);
      set_received(dgram, 150);
      queue[lane].push_back(dgram);
    end
  endfunction

  function automatic bit traffic_done();
    for (int lane = 0; lane < 4; lane++)
      if (queue[lane].size() != 0 || current[lane] != null)
        return 1'b0;
    return quiet_cycles >= DRAIN_CYCLES;
  endfunction

  task automatic run_traffic(string phase);
    int datagrams [4] = sent;
    int outputs [4] = packets;
    queue_traffic();
    while (!traffic_done())
      @(posedge pins.core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      datagrams[lane] = sent[lane] - datagrams[lane];
      outputs[lane] = packets[lane] - outputs[lane];
      if (datagrams[lane] != 6 || outputs[lane] < 6)
        $error("%s: lane %0d took %0d of its 6 datagrams and sent %0d packets", phase, lane,
               datagrams[lane], outputs[lane]);
    end
    $display("%s: %0d datagrams in, %0d packets out", phase, datagrams.sum(), outputs.sum());
  endtask

  // RESETS
  task automatic reset_pulse(bit core, bit apb);
    if (core)
      pins.core_rst_n = 1'b0;
    if (apb)
      pins.apb_presetn = 1'b0;
    #(RESET_NS);
    pins.core_rst_n = 1'b1;
    pins.apb_presetn = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    bit [31:0] value;
    bit        error;
    int        taken;
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "no_core_reset" && fault != "x_tvalid")
      $fatal(1, "unknown fault %s", fault);
    pins.core_rst_n = (fault == "no_core_reset");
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

    // First reset of both domains, then idle while the table is emptied
    #(RESET_NS);
    pins.core_rst_n = 1'b1;
    pins.apb_presetn = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge pins.core_clk);
    wait_ready();
    reg_read(ID, value);
    if (value !== ID_VALUE)
      $error("ID reads %08h", value);
    table_add(32'hC0000202, 128'h20010db8_00000000_00000000_c0000202, 16'd1500);
    run_traffic("traffic");

    // Core reset alone in mid-traffic, then the same traffic again
    taken = sent.sum();
    queue_traffic();
    repeat (20) @(posedge pins.core_clk);
    $display("core reset with %0d of 24 datagrams taken and %0d beats on their way out", sent.sum() - taken,
             $countones(pins.out_tvalid));
    reset_pulse(1'b1, 1'b0);
    repeat (IDLE_CYCLES) @(posedge pins.core_clk);
    wait_ready();
    run_traffic("traffic after a core reset");

    // APB reset alone, then an access and an access that ends with pslverr
    reset_pulse(1'b0, 1'b1);
    reg_read(STATUS, value);
    apb_access(1'b0, 12'hFF0, 32'h0, value, error);
    if (error !== 1'b1)
      $error("read of the unmapped address FF0 ended without pslverr");
    repeat (20) @(posedge pins.core_clk);

    if (errors == 0)
      $display("XCHECK PASS: control outputs known on %0d core_clk edges after the first reset", checked_edges);
    else
      $display("XCHECK FAIL after %0d errors", errors);
    $finish;
  end

endmodule
