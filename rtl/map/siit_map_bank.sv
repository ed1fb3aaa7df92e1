// One map bank: table access, read register, key compare and the bank's response register.
module siit_map_bank #(
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // QUEUE HEAD
  input  logic             head_valid,
  input  logic [31:0]      head_key,
  input  logic [TAG_W-1:0] head_tag,
  input  logic [1:0]       head_lane,
  input  logic [7:0]       head_index,
  output logic             head_pop,

  // TABLE CLEAR AND COMMANDS
  input  logic             table_access,   // clear or command in this bank, ahead of the queue
  input  logic             table_write,
  input  logic             table_host,     // the access is a command, not the clear
  input  logic [7:0]       table_index,
  input  logic [31:0]      table_key,
  input  logic [127:0]     table_addr,
  input  logic [15:0]      table_mtu,
  input  logic             table_valid,

  // READ REGISTER, FOR TABLE READS
  output logic             read_host_read,
  output logic             read_host_write,
  output logic [31:0]      read_key,
  output logic [127:0]     read_addr,
  output logic [15:0]      read_mtu,
  output logic             read_valid,

  // RESPONSE REGISTER
  output logic             resp_valid,
  output logic [1:0]       resp_lane,
  output logic [TAG_W-1:0] resp_tag,
  output logic             resp_hit,
  output logic [127:0]     resp_addr,
  output logic [15:0]      resp_mtu,
  output logic             evt_lookup,
  output logic             evt_hit
);

  // Assertions wait until reset has been held for eight cycles, because a run from a random
  // start state shifts random levels out of the reset synchronizers first
  bit [2:0] reset_cycles = 3'd0;
  bit       reset_applied = 1'b0;

  always @(posedge clk)
    if (reset_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_applied <= 1'b1;

  // LOCAL RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // TABLE ACCESS
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_index;

  assign head_pop  = head_valid && !table_access;
  assign ram_ce    = table_access || head_valid;
  assign ram_we    = table_access && table_write;
  assign ram_index = table_access ? table_index : head_index;

  logic [31:0]  ram_key;
  logic [127:0] ram_addr;
  logic [15:0]  ram_mtu;
  logic         ram_valid;

  siit_bank_ram u_ram (
    .clk    (clk),
    .ce     (ram_ce),
    .we     (ram_we),
    .index  (ram_index),
    .wkey   (table_key),
    .waddr  (table_addr),
    .wmtu   (table_mtu),
    .wvalid (table_valid),
    .rkey   (ram_key),
    .raddr  (ram_addr),
    .rmtu   (ram_mtu),
    .rvalid (ram_valid)
  );

  // ACCESS STAGE
  logic             access_lookup;
  logic             access_host_read;
  logic             access_host_write;
  logic [31:0]      access_key;
  logic [TAG_W-1:0] access_tag;
  logic [1:0]       access_lane;
  logic             access_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_lookup     <= 1'b0;
      access_host_read  <= 1'b0;
      access_host_write <= 1'b0;
    end else begin
      access_lookup     <= head_pop;
      access_host_read  <= table_access && table_host && !table_write;
      access_host_write <= table_access && table_host && table_write;
    end
  end

  siit_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_key  <= head_key;
    access_tag  <= head_tag;
    access_lane <= head_lane;
  end

  // READ REGISTER
  logic             read_lookup;
  logic [31:0]      read_request_key;
  logic [TAG_W-1:0] read_tag;
  logic [1:0]       read_lane;
  logic             read_clk;
  logic             request_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_lookup     <= 1'b0;
      read_host_read  <= 1'b0;
      read_host_write <= 1'b0;
    end else begin
      read_lookup     <= access_lookup;
      read_host_read  <= access_host_read;
      read_host_write <= access_host_write;
    end
  end

  siit_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_lookup || access_host_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key   <= ram_key;
    read_addr  <= ram_addr;
    read_mtu   <= ram_mtu;
    read_valid <= ram_valid;
  end

  siit_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_lookup),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_request_key <= access_key;
    read_tag         <= access_tag;
    read_lane        <= access_lane;
  end

  // COMPARE AND RESPONSE REGISTER
  // The path MTU and address go from the read register to the response register with no logic,
  // which leaves room for the B0 path MTU floor. A miss carries them too, and the lane ignores
  // them.
  logic hit;
  logic resp_clk;

  assign hit = read_valid && read_key == read_request_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_valid <= 1'b0;
      evt_lookup <= 1'b0;
      evt_hit    <= 1'b0;
    end else begin
      resp_valid <= read_lookup;
      evt_lookup <= read_lookup;
      evt_hit    <= read_lookup && hit;
    end
  end

  siit_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (read_lookup),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_lane <= read_lane;
    resp_tag  <= read_tag;
    resp_hit  <= hit;
    resp_addr <= read_addr;
    resp_mtu  <= read_mtu;
  end

  // ASSERTIONS
  a_one_stage: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    $onehot0({access_lookup, access_host_read, access_host_write}));

endmodule
