// Table clear after reset and table commands from the top.
module siit_map_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // COMMAND PORTS
  input  logic              hst_req,
  input  logic              hst_write,
  input  logic [9:0]        hst_row,
  input  logic [31:0]       hst_key,
  input  logic [127:0]      hst_addr,
  input  logic [15:0]       hst_mtu,
  input  logic              hst_valid,
  output logic              hst_ack,
  output logic              hst_ready,
  output logic [31:0]       hst_rkey,
  output logic [127:0]      hst_raddr,
  output logic [15:0]       hst_rmtu,
  output logic              hst_rvalid,
  output logic              inval,

  // TO THE BANKS
  output logic [3:0]        table_access,
  output logic              table_write,
  output logic              table_host,
  output logic [7:0]        table_index,
  output logic [31:0]       table_key,
  output logic [127:0]      table_addr,
  output logic [15:0]       table_mtu,
  output logic              table_valid,

  // FROM THE BANKS' READ REGISTERS
  input  logic [3:0]        read_host_read,
  input  logic [3:0]        read_host_write,
  input  logic [3:0][31:0]  read_key,
  input  logic [3:0][127:0] read_addr,
  input  logic [3:0][15:0]  read_mtu,
  input  logic [3:0]        read_valid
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

  // COMMAND REGISTERS
  // The top holds the fields until the acknowledge, so they are taken one cycle after the request.
  logic         request;
  logic         pending;
  logic         command_clk;
  logic         command_write;
  logic [9:0]   command_row;
  logic [31:0]  command_key;
  logic [127:0] command_addr;
  logic [15:0]  command_mtu;
  logic         command_valid;

  siit_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= hst_write;
    command_row   <= hst_row;
    command_key   <= hst_key;
    command_addr  <= hst_addr;
    command_mtu   <= hst_mtu;
    command_valid <= hst_valid;
  end

  // CLEAR AFTER RESET AND ISSUE
  // A command waits for the end of the clear, then takes its bank's next cycle. The bank
  // selects are registered from the next state, because they decide every queue's pop.
  logic       clearing;
  logic       clearing_next;
  logic [7:0] clear_index;
  logic [7:0] clear_index_next;
  logic       issue;
  logic       issue_next;

  assign clearing_next    = !reset_n || (clearing && clear_index != 8'hFF);
  assign clear_index_next = !reset_n ? 8'd0 : clear_index + 8'(clearing);
  assign issue_next       = pending && !issue && !clearing_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      request <= hst_req;
      if (request)
        pending <= 1'b1;
      else if (issue)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    clearing    <= clearing_next;
    clear_index <= clear_index_next;
    issue       <= issue_next;
    for (int b = 0; b < 4; b++)
      table_access[b] <= clearing_next || (issue_next && command_row[1:0] == 2'(b));
    table_write <= clearing_next || command_write;
    table_host  <= !clearing_next;
    table_index <= clearing_next ? clear_index_next : command_row[9:2];
  end

  assign table_key   = clearing ? '0 : command_key;
  assign table_addr  = clearing ? '0 : command_addr;
  assign table_mtu   = clearing ? '0 : command_mtu;
  assign table_valid = !clearing && command_valid;

  // RESULTS
  logic         read_done;
  logic         result_clk;
  logic [31:0]  result_key;
  logic [127:0] result_addr;
  logic [15:0]  result_mtu;
  logic         result_valid;

  assign read_done = |read_host_read;

  always_comb begin
    result_key   = '0;
    result_addr  = '0;
    result_mtu   = '0;
    result_valid = 1'b0;
    for (int b = 0; b < 4; b++) begin
      result_key   |= read_key[b] & {32{read_host_read[b]}};
      result_addr  |= read_addr[b] & {128{read_host_read[b]}};
      result_mtu   |= read_mtu[b] & {16{read_host_read[b]}};
      result_valid |= read_valid[b] & read_host_read[b];
    end
  end

  siit_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    hst_rkey   <= result_key;
    hst_raddr  <= result_addr;
    hst_rmtu   <= result_mtu;
    hst_rvalid <= result_valid;
  end

  // The invalidate goes out with the answers that were read in the write's cycle, so every
  // answer after it was read after the write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hst_ack   <= 1'b0;
      hst_ready <= 1'b0;
      inval     <= 1'b0;
    end else begin
      hst_ack   <= read_done || |read_host_write;
      hst_ready <= !clearing;
      inval     <= |read_host_write;
    end
  end

  // ASSERTIONS
  a_one_command: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    request |-> !pending);
  a_one_result: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_applied)
    $onehot0(read_host_read | read_host_write));

endmodule
