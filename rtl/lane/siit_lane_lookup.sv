// Lookup requests under credit, response registers and pairing of each datagram's two answers.
module siit_lane_lookup #(
  parameter int TAG_W = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // first beat from the header check
  input  logic               first_valid,
  input  logic               first_clear,
  input  logic               first_checksum_good,
  input  logic [31:0]        first_src4,
  input  logic [31:0]        first_dst4,
  input  logic [15:0]        first_length,
  input  logic [5:0]         first_record,

  // map ports
  output logic               lkq_valid,
  output logic [31:0]        lkq_key,
  output logic [TAG_W-1:0]   lkq_tag,
  input  logic               lkq_credit,
  input  logic [3:0]         lkr_valid,
  input  logic [7:0]         lkr_lane,
  input  logic [4*TAG_W-1:0] lkr_tag,
  input  logic [3:0]         lkr_hit,
  input  logic [511:0]       lkr_addr,
  input  logic [63:0]        lkr_mtu,
  input  logic               lkr_inval,

  // registered configuration
  input  logic [1:0]         lane,
  input  logic [95:0]        prefix,
  input  logic [15:0]        default_mtu,

  output logic [3:0]         slot_free,     // registered

  // oldest response register, resolved
  output logic               oldest_complete,
  output logic [5:0]         oldest_record,
  output logic [127:0]       oldest_src6,
  output logic [127:0]       oldest_dst6,
  output logic [15:0]        oldest_mtu,
  output logic               oldest_gt20,   // total length + 20 over the path MTU
  output logic               oldest_gt28,
  input  logic               oldest_release
);

  // Assertions wait until reset has been held for eight cycles, because a run from a random
  // start state shifts random levels out of the reset synchronizers first
  bit [2:0] reset_cycles = 3'd0;
  bit       reset_applied = 1'b0;

  always @(posedge clk)
    if (rst_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_applied <= 1'b1;

  localparam int SLOTS   = 8;
  localparam int SOURCES = 5;              // four bank buses and the cache

  // RESPONSE REGISTERS
  logic [SOURCES-1:0] answer_valid;
  logic [TAG_W-1:0]   answer_tag [SOURCES];
  logic [SOURCES-1:0] answer_hit;
  logic [127:0]       answer_addr [SOURCES];
  logic [15:0]        answer_mtu [SOURCES];
  logic [3:0]         bank_take;

  // A response register is read only in the cycle after its take, under answer_valid, so it
  // loads every cycle. The take comes from ports that arrive late in the cycle, and as an enable
  // of 150 registers it missed setup by 50 ps.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_take[b] = lkr_valid[b] & (lkr_lane[2*b +: 2] == lane);

    logic [TAG_W-1:0] tag_q;
    logic             hit_q;
    logic [127:0]     addr_q;
    logic [15:0]      mtu_q;

    always_ff @(posedge clk) begin
      tag_q  <= lkr_tag[TAG_W*b +: TAG_W];
      hit_q  <= lkr_hit[b];
      addr_q <= lkr_addr[128*b +: 128];
      mtu_q  <= lkr_mtu[16*b +: 16];
    end

    assign answer_tag[b]  = tag_q;
    assign answer_hit[b]  = hit_q;
    assign answer_addr[b] = addr_q;
    assign answer_mtu[b]  = mtu_q;
  end

  // SLOTS
  logic [3:0]   alloc_ptr;
  logic [3:0]   oldest_ptr;
  logic [3:0]   issue_ptr;
  logic         issue_dst;
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] sent_src;
  logic [SLOTS-1:0] sent_dst;
  logic [SLOTS-1:0] done_src;
  logic [SLOTS-1:0] done_dst;
  logic [SLOTS-1:0] nocache_src;
  logic [SLOTS-1:0] nocache_dst;
  logic [31:0]  slot_src4 [SLOTS];
  logic [31:0]  slot_dst4 [SLOTS];
  logic [5:0]   slot_record [SLOTS];
  logic [15:0]  slot_length [SLOTS];
  logic [SLOTS-1:0] slot_src_hit;
  logic [127:0] slot_src_addr [SLOTS];
  logic [15:0]  slot_src_mtu [SLOTS];
  logic [SLOTS-1:0] slot_dst_hit;
  logic [127:0] slot_dst_addr [SLOTS];
  logic [15:0]  slot_dst_mtu [SLOTS];
  logic         alloc;
  logic         first_ok;
  logic [3:0]   slot_used;
  logic         inval;

  // The checksum result is the latest signal of the cycle, so it enters last
  logic         lookup_first;

  assign lookup_first = first_valid & first_clear;
  assign first_ok     = first_clear & first_checksum_good;
  assign alloc        = lookup_first & first_checksum_good;
  logic [3:0]   alloc_next;

  assign slot_used  = alloc_ptr - oldest_ptr;
  assign alloc_next = alloc_ptr + 4'd1;

  // Every first beat is counted as taking a slot for one cycle, which keeps the
  // late header check result out of the registered free count.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_free <= 4'(SLOTS);
    else
      slot_free <= 4'(SLOTS) - (slot_used + {3'd0, first_valid});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inval <= 1'b0;
    else
      inval <= lkr_inval;
  end

  // REQUEST ISSUE
  // A source request leaves straight from the header check when no older request
  // waits. Because the checksum settles late, such a direct request reaches the
  // credits and the issue state a cycle later, through direct_remote and direct_local.
  logic         pending;
  logic [31:0]  issue_key;
  logic [TAG_W-1:0] issue_tag;
  logic         cache_found;
  logic         cache_hit;
  logic [127:0] cache_addr;
  logic [15:0]  cache_mtu;
  logic [7:0]   credits;              // one bit per credit, filled from bit 0
  logic [7:0]   credits_now;
  logic         credit_in;
  logic         direct_remote;
  logic         direct_local;
  logic         issue_dst_now;
  logic         remote_ready;
  logic         pending_issue;
  logic         pending_remote;
  logic         direct_issue;
  logic         remote_issue;
  logic         local_issue;

  assign pending        = issue_ptr != alloc_ptr;
  assign issue_dst_now  = issue_dst | direct_remote | direct_local;
  assign credits_now    = direct_remote ? {1'b0, credits[7:1]} : credits;
  assign issue_key      = !pending ? first_src4 : issue_dst_now ? slot_dst4[issue_ptr[2:0]] : slot_src4[issue_ptr[2:0]];
  assign issue_tag      = TAG_W'({issue_ptr[2:0], issue_dst_now});
  assign remote_ready   = !cache_found & credits_now[0];
  assign pending_issue  = pending & (remote_ready | cache_found);
  assign pending_remote = pending & remote_ready;
  assign direct_issue   = first_checksum_good & (lookup_first & !pending & (remote_ready | cache_found));
  assign remote_issue   = pending ? remote_ready : first_checksum_good & (lookup_first & remote_ready);
  assign local_issue    = pending ? cache_found : first_checksum_good & (lookup_first & cache_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr     <= 4'd0;
      issue_dst     <= 1'b0;
      direct_remote <= 1'b0;
      direct_local  <= 1'b0;
      lkq_valid     <= 1'b0;
      credits       <= 8'hFF;
      credit_in     <= 1'b0;
    end else begin
      issue_dst     <= pending_issue ? !issue_dst_now : issue_dst_now;
      direct_remote <= first_checksum_good & (lookup_first & !pending & remote_ready);
      direct_local  <= first_checksum_good & (lookup_first & !pending & cache_found);
      if (pending_issue & issue_dst_now)
        issue_ptr <= issue_ptr + 4'd1;
      lkq_valid <= remote_issue;
      credit_in <= lkq_credit;
      if (credit_in & !pending_remote)
        credits <= {credits_now[6:0], 1'b1};
      else if (!credit_in & pending_remote)
        credits <= {1'b0, credits_now[7:1]};
      else
        credits <= credits_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pending | first_valid) begin
      lkq_key <= issue_key;
      lkq_tag <= issue_tag;
    end
  end

  // CACHE ANSWERS
  logic         local_clk;
  logic         fill_valid;
  logic [2:0]   fill_slot;
  logic         fill_dst;
  logic [31:0]  fill_key;
  logic         fill_hit;
  logic [127:0] fill_addr;
  logic [15:0]  fill_mtu;

  siit_lane_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lookup_key   (issue_key),
    .lookup_found (cache_found),
    .lookup_hit   (cache_hit),
    .lookup_addr  (cache_addr),
    .lookup_mtu   (cache_mtu),
    .fill_valid   (fill_valid),
    .fill_key     (fill_key),
    .fill_hit     (fill_hit),
    .fill_addr    (fill_addr),
    .fill_mtu     (fill_mtu),
    .flush        (inval)
  );

  siit_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (pending | first_valid),
    .test_enable (scan_en),
    .gated_clk   (local_clk)
  );

  logic [TAG_W-1:0] local_tag;
  logic             local_hit;
  logic [127:0]     local_addr;
  logic [15:0]      local_mtu;

  always_ff @(posedge local_clk) begin
    local_tag  <= issue_tag;
    local_hit  <= cache_hit;
    local_addr <= cache_addr;
    local_mtu  <= cache_mtu;
  end

  assign answer_tag[4]  = local_tag;
  assign answer_hit[4]  = local_hit;
  assign answer_addr[4] = local_addr;
  assign answer_mtu[4]  = local_mtu;

  always_ff @(posedge clk) begin
    if (!rst_n)
      answer_valid <= '0;
    else
      answer_valid <= {local_issue, bank_take};
  end

  // ANSWER WRITE
  logic [SOURCES-1:0] select_src [SLOTS];
  logic [SOURCES-1:0] select_dst [SLOTS];
  logic [SLOTS-1:0]   write_src;
  logic [SLOTS-1:0]   write_dst;

  for (genvar s = 0; s < SLOTS; s++) begin : g_select
    for (genvar k = 0; k < SOURCES; k++) begin : g_source
      assign select_src[s][k] = answer_valid[k] & (answer_tag[k][3:0] == {3'(s), 1'b0});
      assign select_dst[s][k] = answer_valid[k] & (answer_tag[k][3:0] == {3'(s), 1'b1});
    end
    assign write_src[s] = |select_src[s];
    assign write_dst[s] = |select_dst[s];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic key_clk;
    logic src_clk;
    logic dst_clk;
    logic slot_first;
    logic src_hit_in;
    logic [127:0] src_addr_in;
    logic [15:0]  src_mtu_in;
    logic dst_hit_in;
    logic [127:0] dst_addr_in;
    logic [15:0]  dst_mtu_in;
    logic [31:0]  src4_q;
    logic [31:0]  dst4_q;
    logic [5:0]   record_q;
    logic [15:0]  length_q;
    logic         src_hit_q;
    logic [127:0] src_addr_q;
    logic [15:0]  src_mtu_q;
    logic         dst_hit_q;
    logic [127:0] dst_addr_q;
    logic [15:0]  dst_mtu_q;

    assign slot_first = first_valid & (alloc_ptr[2:0] == 3'(s));

    always_comb begin
      src_hit_in  = 1'b0;
      src_addr_in = '0;
      src_mtu_in  = '0;
      dst_hit_in  = 1'b0;
      dst_addr_in = '0;
      dst_mtu_in  = '0;
      for (int k = 0; k < SOURCES; k++) begin
        src_hit_in  = src_hit_in | (select_src[s][k] & answer_hit[k]);
        src_addr_in = src_addr_in | ({128{select_src[s][k]}} & answer_addr[k]);
        src_mtu_in  = src_mtu_in | ({16{select_src[s][k]}} & answer_mtu[k]);
        dst_hit_in  = dst_hit_in | (select_dst[s][k] & answer_hit[k]);
        dst_addr_in = dst_addr_in | ({128{select_dst[s][k]}} & answer_addr[k]);
        dst_mtu_in  = dst_mtu_in | ({16{select_dst[s][k]}} & answer_mtu[k]);
      end
    end

    siit_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (slot_first),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    siit_clock_gate u_src_gate (
      .clk         (clk),
      .enable      (write_src[s]),
      .test_enable (scan_en),
      .gated_clk   (src_clk)
    );

    siit_clock_gate u_dst_gate (
      .clk         (clk),
      .enable      (write_dst[s]),
      .test_enable (scan_en),
      .gated_clk   (dst_clk)
    );

    always_ff @(posedge key_clk) begin
      src4_q   <= first_src4;
      dst4_q   <= first_dst4;
      record_q <= first_record;
      length_q <= first_length;
    end

    always_ff @(posedge src_clk) begin
      src_hit_q  <= src_hit_in;
      src_addr_q <= src_addr_in;
      src_mtu_q  <= src_mtu_in;
    end

    always_ff @(posedge dst_clk) begin
      dst_hit_q  <= dst_hit_in;
      dst_addr_q <= dst_addr_in;
      dst_mtu_q  <= dst_mtu_in;
    end

    assign slot_src4[s]     = src4_q;
    assign slot_dst4[s]     = dst4_q;
    assign slot_record[s]   = record_q;
    assign slot_length[s]   = length_q;
    assign slot_src_hit[s]  = src_hit_q;
    assign slot_src_addr[s] = src_addr_q;
    assign slot_src_mtu[s]  = src_mtu_q;
    assign slot_dst_hit[s]  = dst_hit_q;
    assign slot_dst_addr[s] = dst_addr_q;
    assign slot_dst_mtu[s]  = dst_mtu_q;

    // Requests outstanding at a table write are answered but not cached
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s]        <= 1'b0;
        sent_src[s]    <= 1'b0;
        sent_dst[s]    <= 1'b0;
        done_src[s]    <= 1'b0;
        done_dst[s]    <= 1'b0;
        nocache_src[s] <= 1'b0;
        nocache_dst[s] <= 1'b0;
      end else begin
        if (slot_first) begin
          busy[s]        <= first_ok;
          sent_src[s]    <= direct_issue;
          sent_dst[s]    <= 1'b0;
          done_src[s]    <= 1'b0;
          done_dst[s]    <= 1'b0;
          nocache_src[s] <= 1'b0;
          nocache_dst[s] <= 1'b0;
        end else begin
          if (oldest_release & (oldest_ptr[2:0] == 3'(s)))
            busy[s] <= 1'b0;
          if (write_src[s])
            done_src[s] <= 1'b1;
          if (write_dst[s])
            done_dst[s] <= 1'b1;
          if (inval) begin
            nocache_src[s] <= nocache_src[s] | (sent_src[s] & !done_src[s]);
            nocache_dst[s] <= nocache_dst[s] | (sent_dst[s] & !done_dst[s]);
          end
        end
        if (pending_issue & (issue_ptr[2:0] == 3'(s))) begin
          if (issue_dst_now)
            sent_dst[s] <= 1'b1;
          else
            sent_src[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr  <= 4'd0;
      oldest_ptr <= 4'd0;
    end else begin
      if (alloc)
        alloc_ptr <= alloc_next;
      if (oldest_release)
        oldest_ptr <= oldest_ptr + 4'd1;
    end
  end

  // CACHE FILL
  // Up to four answers arrive together, so each waits in a pending bit of its slot
  // (bit 2s for the source, 2s+1 for the destination) until the fill takes it, one per
  // cycle. The fill reads the answer back from its slot in the next cycle, so the slot's
  // key needs no multiplexer in the answer cycle. A table write drops every pending fill,
  // and a slot that is given to a new datagram drops its own.
  logic [3:0]         cacheable;
  logic [2*SLOTS-1:0] fill_arrive;
  logic [2*SLOTS-1:0] fill_pending;
  logic [2*SLOTS-1:0] fill_wanted;
  logic [2*SLOTS-1:0] fill_pick;
  logic [2*SLOTS-1:0] fill_drop;
  logic               fill_take;
  logic [3:0]         fill_tag;

  for (genvar b = 0; b < 4; b++) begin : g_cacheable
    assign cacheable[b] = answer_valid[b] & !(answer_tag[b][0] ? nocache_dst[answer_tag[b][3:1]] : nocache_src[answer_tag[b][3:1]]);
  end

  always_comb begin
    fill_arrive = '0;
    for (int b = 0; b < 4; b++) begin
      if (cacheable[b])
        fill_arrive[answer_tag[b][3:0]] = 1'b1;
    end
  end

  assign fill_wanted = (fill_pending | fill_arrive) & ~fill_drop;

  always_comb begin
    fill_pick = '0;
    fill_tag  = '0;
    for (int i = 2 * SLOTS - 1; i >= 0; i--) begin
      if (fill_wanted[i]) begin
        fill_pick    = '0;
        fill_pick[i] = 1'b1;
        fill_tag     = 4'(i);
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fill_drop
    assign fill_drop[2*s]   = first_valid & (alloc_ptr[2:0] == 3'(s));
    assign fill_drop[2*s+1] = first_valid & (alloc_ptr[2:0] == 3'(s));
  end

  assign fill_take = |fill_wanted & !inval;

  always_ff @(posedge clk) begin
    if (!rst_n || inval)
      fill_pending <= '0;
    else
      fill_pending <= fill_wanted & ~fill_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_take;
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_slot <= fill_tag[3:1];
      fill_dst  <= fill_tag[0];
    end
  end

  assign fill_key  = fill_dst ? slot_dst4[fill_slot] : slot_src4[fill_slot];
  assign fill_hit  = fill_dst ? slot_dst_hit[fill_slot] : slot_src_hit[fill_slot];
  assign fill_addr = fill_dst ? slot_dst_addr[fill_slot] : slot_src_addr[fill_slot];
  assign fill_mtu  = fill_dst ? slot_dst_mtu[fill_slot] : slot_src_mtu[fill_slot];

  // OLDEST SLOT
  // Answers still in the response registers are passed through, so a datagram that
  // is next out is presented in the cycle after its last answer arrives.
  logic [2:0]         oldest;
  logic [SOURCES-1:0] arrive_src;
  logic [SOURCES-1:0] arrive_dst;
  logic               src_hit;
  logic [127:0]       src_addr;
  logic               dst_hit;
  logic [127:0]       dst_addr;
  logic [15:0]        dst_mtu;
  logic               src_hit_new;
  logic [127:0]       src_addr_new;
  logic               dst_hit_new;
  logic [127:0]       dst_addr_new;
  logic [15:0]        dst_mtu_new;

  assign oldest = oldest_ptr[2:0];

  for (genvar k = 0; k < SOURCES; k++) begin : g_arrive
    assign arrive_src[k] = answer_valid[k] & (answer_tag[k][3:0] == {oldest, 1'b0});
    assign arrive_dst[k] = answer_valid[k] & (answer_tag[k][3:0] == {oldest, 1'b1});
  end

  always_comb begin
    src_hit_new  = 1'b0;
    src_addr_new = '0;
    dst_hit_new  = 1'b0;
    dst_addr_new = '0;
    dst_mtu_new  = '0;
    for (int k = 0; k < SOURCES; k++) begin
      src_hit_new  = src_hit_new | (arrive_src[k] & answer_hit[k]);
      src_addr_new = src_addr_new | ({128{arrive_src[k]}} & answer_addr[k]);
      dst_hit_new  = dst_hit_new | (arrive_dst[k] & answer_hit[k]);
      dst_addr_new = dst_addr_new | ({128{arrive_dst[k]}} & answer_addr[k]);
      dst_mtu_new  = dst_mtu_new | ({16{arrive_dst[k]}} & answer_mtu[k]);
    end
  end

  assign src_hit  = done_src[oldest] ? slot_src_hit[oldest] : src_hit_new;
  assign src_addr = done_src[oldest] ? slot_src_addr[oldest] : src_addr_new;
  assign dst_hit  = done_dst[oldest] ? slot_dst_hit[oldest] : dst_hit_new;
  assign dst_addr = done_dst[oldest] ? slot_dst_addr[oldest] : dst_addr_new;
  assign dst_mtu  = done_dst[oldest] ? slot_dst_mtu[oldest] : dst_mtu_new;

  assign oldest_complete = busy[oldest] & (done_src[oldest] | |arrive_src) & (done_dst[oldest] | |arrive_dst);
  assign oldest_record   = slot_record[oldest];
  assign oldest_src6     = src_hit ? src_addr : {prefix, slot_src4[oldest]};
  assign oldest_dst6     = dst_hit ? dst_addr : {prefix, slot_dst4[oldest]};
  assign oldest_mtu      = dst_hit ? dst_mtu : default_mtu;

  // PATH MTU COMPARISONS
  // Each candidate path MTU is compared on its own and the results are selected
  // like the hit flags, which keeps the comparators off the descriptor's late path.
  logic [16:0]        length_20;
  logic [16:0]        length_28;
  logic [SOURCES-1:0] answer_gt20;
  logic [SOURCES-1:0] answer_gt28;
  logic               default_gt20;
  logic               default_gt28;
  logic               slot_gt20;
  logic               slot_gt28;
  logic               new_gt20;
  logic               new_gt28;

  assign length_20    = {1'b0, slot_length[oldest]} + 17'd20;
  assign length_28    = {1'b0, slot_length[oldest]} + 17'd28;
  assign default_gt20 = length_20 > {1'b0, default_mtu};
  assign default_gt28 = length_28 > {1'b0, default_mtu};
  assign slot_gt20    = slot_dst_hit[oldest] ? length_20 > {1'b0, slot_dst_mtu[oldest]} : default_gt20;
  assign slot_gt28    = slot_dst_hit[oldest] ? length_28 > {1'b0, slot_dst_mtu[oldest]} : default_gt28;

  for (genvar k = 0; k < SOURCES; k++) begin : g_compare
    assign answer_gt20[k] = answer_hit[k] ? length_20 > {1'b0, answer_mtu[k]} : default_gt20;
    assign answer_gt28[k] = answer_hit[k] ? length_28 > {1'b0, answer_mtu[k]} : default_gt28;
  end

  assign new_gt20    = |(arrive_dst & answer_gt20);
  assign new_gt28    = |(arrive_dst & answer_gt28);
  assign oldest_gt20 = done_dst[oldest] ? slot_gt20 : new_gt20;
  assign oldest_gt28 = done_dst[oldest] ? slot_gt28 : new_gt28;

  // ASSERTIONS
  for (genvar k = 0; k < SOURCES; k++) begin : g_check
    logic [2:0] answer_slot;
    assign answer_slot = answer_tag[k][3:1];

    answer_to_waiting_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
      answer_valid[k] |-> (answer_tag[k] < TAG_W'(2 * SLOTS)) && busy[answer_slot] &&
        (answer_tag[k][0] ? sent_dst[answer_slot] && !done_dst[answer_slot]
                          : sent_src[answer_slot] && !done_src[answer_slot]));

    for (genvar j = k + 1; j < SOURCES; j++) begin : g_pair
      one_answer_per_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
        !(answer_valid[k] && answer_valid[j] && answer_tag[k] == answer_tag[j]));
    end
  end

  release_after_both_answers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    oldest_release |-> oldest_complete);

  first_into_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    first_valid |-> !busy[alloc_ptr[2:0]] && slot_used < 4'(SLOTS));

  source_request_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    !pending |-> !issue_dst_now);

  credits_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    (credits & ~{credits[6:0], 1'b1}) == 8'd0);

  credit_not_overfilled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_applied)
    credit_in |-> !credits_now[7] || pending_remote);

endmodule
