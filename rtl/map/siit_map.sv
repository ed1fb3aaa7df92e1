// Map partition: hashed explicit-address map shared by the four lanes.
module siit_map #(
  parameter int TAG_W            = 6,
  parameter int BANK_QUEUE_DEPTH = 10
) (
  input  logic           core_clk,
  input  logic           rst_n,

  // SCAN
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     scan_out,     // stitched after placement, tied low here

  // LOOKUP REQUESTS, LANES 0 AND 1 NORTH, 2 AND 3 SOUTH
  input  logic           lkq0_valid,
  input  logic [31:0]    lkq0_key,
  input  logic [TAG_W-1:0] lkq0_tag,
  output logic           lkq0_credit,
  input  logic           lkq1_valid,
  input  logic [31:0]    lkq1_key,
  input  logic [TAG_W-1:0] lkq1_tag,
  output logic           lkq1_credit,
  input  logic           lkq2_valid,
  input  logic [31:0]    lkq2_key,
  input  logic [TAG_W-1:0] lkq2_tag,
  output logic           lkq2_credit,
  input  logic           lkq3_valid,
  input  logic [31:0]    lkq3_key,
  input  logic [TAG_W-1:0] lkq3_tag,
  output logic           lkq3_credit,

  // RESPONSES TO LANES 0 AND 1, ONE BUS PER BANK
  output logic [3:0]     lkr01_valid,
  output logic [7:0]     lkr01_lane,
  output logic [4*TAG_W-1:0] lkr01_tag,
  output logic [3:0]     lkr01_hit,
  output logic [511:0]   lkr01_addr,
  output logic [63:0]    lkr01_mtu,
  output logic           lkr01_inval,

  // RESPONSES TO LANES 2 AND 3, ONE BUS PER BANK
  output logic [3:0]     lkr23_valid,
  output logic [7:0]     lkr23_lane,
  output logic [4*TAG_W-1:0] lkr23_tag,
  output logic [3:0]     lkr23_hit,
  output logic [511:0]   lkr23_addr,
  output logic [63:0]    lkr23_mtu,
  output logic           lkr23_inval,

  // TABLE ACCESS FROM THE TOP
  input  logic           hst_req,
  input  logic           hst_write,
  input  logic [9:0]     hst_row,
  input  logic [31:0]    hst_key,
  input  logic [127:0]   hst_addr,
  input  logic [15:0]    hst_mtu,
  input  logic           hst_valid,
  output logic           hst_ack,
  output logic           hst_ready,
  output logic [31:0]    hst_rkey,
  output logic [127:0]   hst_raddr,
  output logic [15:0]    hst_rmtu,
  output logic           hst_rvalid,

  // COUNTER EVENTS
  output logic [3:0]     evt_lookup,
  output logic [3:0]     evt_hit
);

  // Assertions wait until reset has been held for eight cycles, because a run from a random
  // start state shifts random levels out of the reset synchronizers first
  bit [2:0] reset_cycles = 3'd0;
  bit       reset_applied = 1'b0;

  always @(posedge core_clk)
    if (rst_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_applied <= 1'b1;

  // LANE FIFOS
  // Each unit below registers rst_n once, so the port drives a few flops and the reset
  // fan-out gets a cycle of its own.
  logic [3:0]                  lane_valid;
  logic [3:0][31:0]            lane_key;
  logic [3:0][TAG_W-1:0]       lane_tag;
  logic [3:0]                  lane_credit;
  logic [3:0][3:0]             head_request;
  logic [3:0][31:0]            head_key;
  logic [3:0][TAG_W-1:0]       head_tag;
  logic [3:0][7:0]             head_index;
  logic [3:0]                  head_pop;

  assign lane_valid = {lkq3_valid, lkq2_valid, lkq1_valid, lkq0_valid};
  assign lane_key   = {lkq3_key, lkq2_key, lkq1_key, lkq0_key};
  assign lane_tag   = {lkq3_tag, lkq2_tag, lkq1_tag, lkq0_tag};
  assign {lkq3_credit, lkq2_credit, lkq1_credit, lkq0_credit} = lane_credit;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    siit_map_lane_fifo #(
      .TAG_W (TAG_W)
    ) u_fifo (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lkq_valid    (lane_valid[n]),
      .lkq_key      (lane_key[n]),
      .lkq_tag      (lane_tag[n]),
      .lkq_credit   (lane_credit[n]),
      .head_request (head_request[n]),
      .head_key     (head_key[n]),
      .head_tag     (head_tag[n]),
      .head_index   (head_index[n]),
      .head_pop     (head_pop[n])
    );
  end

  // TABLE CLEAR AND COMMANDS
  logic [3:0]          table_access;
  logic                table_write;
  logic                table_host;
  logic [7:0]          table_index;
  logic [31:0]         table_key;
  logic [127:0]        table_addr;
  logic [15:0]         table_mtu;
  logic                table_valid;
  logic [3:0]          read_host_read;
  logic [3:0]          read_host_write;
  logic [3:0][31:0]    read_key;
  logic [3:0][127:0]   read_addr;
  logic [3:0][15:0]    read_mtu;
  logic [3:0]          read_valid;
  logic                inval;

  siit_map_table u_table (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hst_req         (hst_req),
    .hst_write       (hst_write),
    .hst_row         (hst_row),
    .hst_key         (hst_key),
    .hst_addr        (hst_addr),
    .hst_mtu         (hst_mtu),
    .hst_valid       (hst_valid),
    .hst_ack         (hst_ack),
    .hst_ready       (hst_ready),
    .hst_rkey        (hst_rkey),
    .hst_raddr       (hst_raddr),
    .hst_rmtu        (hst_rmtu),
    .hst_rvalid      (hst_rvalid),
    .inval           (inval),
    .table_access    (table_access),
    .table_write     (table_write),
    .table_host      (table_host),
    .table_index     (table_index),
    .table_key       (table_key),
    .table_addr      (table_addr),
    .table_mtu       (table_mtu),
    .table_valid     (table_valid),
    .read_host_read  (read_host_read),
    .read_host_write (read_host_write),
    .read_key        (read_key),
    .read_addr       (read_addr),
    .read_mtu        (read_mtu),
    .read_valid      (read_valid)
  );

  // BANK QUEUES AND BANKS
  logic [3:0][3:0]       lane_accept;     // bank, then lane
  logic [3:0]            resp_valid;
  logic [3:0][1:0]       resp_lane;
  logic [3:0][TAG_W-1:0] resp_tag;
  logic [3:0]            resp_hit;
  logic [3:0][127:0]     resp_addr;
  logic [3:0][15:0]      resp_mtu;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]       lane_request;
    logic             queue_valid;
    logic [31:0]      queue_key;
    logic [TAG_W-1:0] queue_tag;
    logic [1:0]       queue_lane;
    logic [7:0]       queue_index;
    logic             queue_pop;

    for (genvar n = 0; n < 4; n++) begin : g_request
      assign lane_request[n] = head_request[n][b];
    end

    siit_map_bank_queue #(
      .TAG_W (TAG_W),
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_queue (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lane_request (lane_request),
      .lane_key     (head_key),
      .lane_tag     (head_tag),
      .lane_index   (head_index),
      .lane_accept  (lane_accept[b]),
      .head_valid   (queue_valid),
      .head_key     (queue_key),
      .head_tag     (queue_tag),
      .head_lane    (queue_lane),
      .head_index   (queue_index),
      .head_pop     (queue_pop)
    );

    siit_map_bank #(
      .TAG_W (TAG_W)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .head_valid      (queue_valid),
      .head_key        (queue_key),
      .head_tag        (queue_tag),
      .head_lane       (queue_lane),
      .head_index      (queue_index),
      .head_pop        (queue_pop),
      .table_access    (table_access[b]),
      .table_write     (table_write),
      .table_host      (table_host),
      .table_index     (table_index),
      .table_key       (table_key),
      .table_addr      (table_addr),
      .table_mtu       (table_mtu),
      .table_valid     (table_valid),
      .read_host_read  (read_host_read[b]),
      .read_host_write (read_host_write[b]),
      .read_key        (read_key[b]),
      .read_addr       (read_addr[b]),
      .read_mtu        (read_mtu[b]),
      .read_valid      (read_valid[b]),
      .resp_valid      (resp_valid[b]),
      .resp_lane       (resp_lane[b]),
      .resp_tag        (resp_tag[b]),
      .resp_hit        (resp_hit[b]),
      .resp_addr       (resp_addr[b]),
      .resp_mtu        (resp_mtu[b]),
      .evt_lookup      (evt_lookup[b]),
      .evt_hit         (evt_hit[b])
    );
  end

  // A lane's head targets one bank, so at most one queue accepts it.
  for (genvar n = 0; n < 4; n++) begin : g_pop
    assign head_pop[n] = lane_accept[0][n] | lane_accept[1][n] | lane_accept[2][n] | lane_accept[3][n];
  end

  // RESPONSE BUSES
  // Both sides take the same registers: each bus runs from the bank's column to its own edge.
  assign lkr01_valid = resp_valid;
  assign lkr01_lane  = resp_lane;
  assign lkr01_tag   = resp_tag;
  assign lkr01_hit   = resp_hit;
  assign lkr01_addr  = resp_addr;
  assign lkr01_mtu   = resp_mtu;
  assign lkr01_inval = inval;
  assign lkr23_valid = resp_valid;
  assign lkr23_lane  = resp_lane;
  assign lkr23_tag   = resp_tag;
  assign lkr23_hit   = resp_hit;
  assign lkr23_addr  = resp_addr;
  assign lkr23_mtu   = resp_mtu;
  assign lkr23_inval = inval;

  assign scan_out = '0;

`ifndef SYNTHESIS
  // ANSWER CHECK
  // Every request gets exactly one answer, within a bound that covers a full map and a few
  // table commands. The lane's tag names one response register, so it is never reused while
  // its request is outstanding.
  localparam int TAGS         = 1 << TAG_W;
  localparam int ANSWER_LIMIT = 160;

  logic [3:0][TAGS-1:0] outstanding;
  logic [3:0][TAGS-1:0] requested;
  logic [3:0][TAGS-1:0] answered;
  logic [3:0][TAGS-1:0] answered_twice;
  int unsigned          age [4][TAGS];

  always_comb begin
    requested      = '0;
    answered       = '0;
    answered_twice = '0;
    for (int n = 0; n < 4; n++)
      if (lane_valid[n])
        requested[n][lane_tag[n]] = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (resp_valid[b]) begin
        answered_twice[resp_lane[b]][resp_tag[b]] = answered[resp_lane[b]][resp_tag[b]];
        answered[resp_lane[b]][resp_tag[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int t = 0; t < TAGS; t++) begin
        if (!rst_n || !outstanding[n][t])
          age[n][t] <= 0;
        else
          age[n][t] <= age[n][t] + 1;
      end
    end
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= (outstanding & ~answered) | requested;
  end

  for (genvar n = 0; n < 4; n++) begin : g_answer_check
    for (genvar t = 0; t < TAGS; t++) begin : g_tag
      a_tag_free: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_applied)
        requested[n][t] |-> !outstanding[n][t] || answered[n][t]);
      a_answer_expected: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_applied)
        answered[n][t] |-> outstanding[n][t] && !answered_twice[n][t]);
      a_answer_in_time: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !reset_applied)
        age[n][t] < ANSWER_LIMIT);
    end
  end
`endif

endmodule
