package siit_tb_pkg;
  import siit_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ID        = 12'h000;
  localparam bit [11:0] CTRL      = 12'h004;
  localparam bit [11:0] STATUS    = 12'h008;
  localparam bit [11:0] PREFIX0   = 12'h010;
  localparam bit [11:0] PREFIX1   = 12'h014;
  localparam bit [11:0] PREFIX2   = 12'h018;
  localparam bit [11:0] MTU       = 12'h01C;
  localparam bit [11:0] TBL_ROW   = 12'h020;
  localparam bit [11:0] TBL_KEY   = 12'h024;
  localparam bit [11:0] TBL_ADDR0 = 12'h028;
  localparam bit [11:0] TBL_MTU   = 12'h038;
  localparam bit [11:0] TBL_CMD   = 12'h03C;
  localparam bit [31:0] ID_VALUE  = 32'h53494954;

  localparam int  LATENCY_BOUND  = 16;
  localparam real LINE_RATE_MPPS = 337.84;
  localparam int  EMPTY_CYCLES   = 256;

  // DATAGRAM BUILDER
  function automatic void set_header_checksum(datagram dgram);
    bit [15:0] sum = 16'h0000;
    dgram.data[10] = 8'h00;
    dgram.data[11] = 8'h00;
    for (int i = 0; i < 10; i++)
      sum = ones_add(sum, dgram.word16(2*i));
    sum = ~sum;
    dgram.data[10] = sum[15:8];
    dgram.data[11] = sum[7:0];
  endfunction

  // Sets the received length; TL stays as built, so a different length gives a long or short stream.
  function automatic void set_received(datagram dgram, int received);
    int size = 64 * ((received + 63) / 64);
    if (size < 64)
      size = 64;
    while (dgram.data.size() < size) begin
      dgram.data.push_back(8'($urandom));
      dgram.keep.push_back(1'b0);
    end
    while (dgram.data.size() > size) begin
      void'(dgram.data.pop_back());
      void'(dgram.keep.pop_back());
    end
    for (int i = 0; i < size; i++)
      dgram.keep[i] = (i < received);
  endfunction

  function automatic datagram build(int total, bit [7:0] protocol, bit [31:0] src, bit [31:0] dst,
                                    bit df = 1'b0, bit mf = 1'b0, int offset = 0, int ttl = 64,
                                    int tos = 0);
    datagram   dgram = new();
    bit [15:0] id = 16'($urandom);
    set_received(dgram, total);
    dgram.data[0] = 8'h45;
    dgram.data[1] = 8'(tos);
    dgram.data[2] = 8'(total >> 8);
    dgram.data[3] = 8'(total);
    dgram.data[4] = id[15:8];
    dgram.data[5] = id[7:0];
    dgram.data[6] = {1'b0, df, mf, 5'(offset >> 8)};
    dgram.data[7] = 8'(offset);
    dgram.data[8] = 8'(ttl);
    dgram.data[9] = protocol;
    for (int i = 0; i < 4; i++) begin
      dgram.data[12 + i] = src[31 - 8*i -: 8];
      dgram.data[16 + i] = dst[31 - 8*i -: 8];
    end

    // Transport header of a first fragment
    if (offset == 0 && protocol == 6)
      dgram.data[32] = 8'h50;
    if (offset == 0 && protocol == 17) begin
      dgram.data[24] = 8'((total - 20) >> 8);
      dgram.data[25] = 8'(total - 20);
      if (dgram.data[26] == 8'h00 && dgram.data[27] == 8'h00)
        dgram.data[27] = 8'h01;
    end
    set_header_checksum(dgram);
    return dgram;
  endfunction

  function automatic void set_word16(datagram dgram, int at, bit [15:0] value);
    dgram.data[at] = value[15:8];
    dgram.data[at+1] = value[7:0];
  endfunction

  // SCOREBOARD RECORDS
  class record;
    datagram dgram;
    int      lane;
    longint  accepted;     // cycle of the first beat's transfer
    longint  first_out;    // cycle in which the first output beat is valid
    config_t cfg;
    bit      uncontended = 1'b0;
    bit      contended = 1'b0;
    bit      started = 1'b0;
    int      index = 0;
    int      epoch = 0;
    result   candidates[$];     // expected outputs for each table state the datagram may see
  endclass

  class apb_request;
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata = 32'h0;
    bit        error = 1'b0;
    bit        done = 1'b0;       // 0 when an APB reset abandoned the access
    bit        finished = 1'b0;
    longint    start_edge = 0;
    longint    end_edge = 0;
  endclass

  class write_event;
    bit [9:0] row;
    entry_t   entry;
    longint   issued;
    longint   done;        // -1 until busy is seen clear
  endclass

  class lane_state;
    datagram queue[$];
    datagram current;
    record   current_record;
    int      beat = 0;
    bit      presenting = 1'b0;
    record   expected[$];
    int      gap_percent = 0;
    int      ready_percent = 100;
    bit      stalled = 1'b0;
    beat_t   held = '0;
    int      accepted_datagrams = 0;
    longint  departures[$];
    bit      measure = 1'b0;
    result   last_outcome;      // output of the last datagram completed
    int      pause_after_first = 0;   // cycles without tvalid after each first beat
    int      pause_left = 0;
  endclass

  // TESTBENCH
  class siit_bench;
    virtual siit_tb_pins vif;
    real                 period_ns = 0.8889;

    // RUN STATE
    string      test_name = "rfc7915";
    string      revision = "A0";
    int         seed = 1;
    int         errors = 0;
    longint     cycle = 0;
    longint     watchdog_cycles = 200000;
    bit         running = 1'b0;
    bit         checking = 1'b0;     // outputs are judged once the first reset has acted
    lane_state  lanes [4];
    config_t    cfg = RESET_CONFIG;
    write_event writes[$];
    int         epoch = 0;
    bit         epoch_clean = 1'b1;
    bit         table_command_active = 1'b0;
    int         worst_latency = 0;
    int         uncontended_count = 0;

    // Model counters
    int model_in_pkts  [4];
    int model_out_pkts [4];
    int model_exc      [4];
    int model_cut      [4];
    int model_cut_open [4];   // cut datagrams whose stream ended inside fragment 0
    int lookup_upper [4];
    int lookup_lower [4];
    int hit_upper    [4];
    int hit_lower    [4];
    bit lower_seen [string];
    bit hit_seen   [string];

    // Reset bookkeeping
    int     core_reset_edges = 0;
    longint core_release_cycle = -100000;


    // FAILURE REPORTING
    function automatic void fail(string message);
      if (errors >= 4)
        return;
      errors++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 4) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Called on every rising edge of core_clk
    function automatic void core_posedge();
      cycle++;
      if (vif.core_rst_n !== 1'b1)
        core_reset_edges++;
      else
        core_reset_edges = 0;
      if (running && cycle > watchdog_cycles) begin
        $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function automatic string describe(datagram dgram);
      return $sformatf("TL %0d R %0d proto %0d DF %0d MF %0d offset %0d TTL %0d src %08h dst %08h",
                       dgram.word16(2), dgram.received(), dgram.data[9], dgram.data[6][6], dgram.data[6][5],
                       {dgram.data[6][4:0], dgram.data[7]}, dgram.data[8], dgram.src_key(), dgram.dst_key());
    endfunction

    // TABLE STATE SEEN BY A DATAGRAM
    function automatic entry_t committed(bit [9:0] row, longint at);
      entry_t entry = '0;
      foreach (writes[i])
        if (writes[i].row == row && writes[i].done >= 0 && writes[i].done < at)
          entry = writes[i].entry;
      return entry;
    endfunction

    // The committed entry at acceptance, and every later or unfinished write to the row.
    function automatic void table_candidates(bit [31:0] key, longint accepted, ref entry_t list[$]);
      bit [9:0] row = row_of(key);
      list.delete();
      list.push_back(committed(row, accepted));
      foreach (writes[i])
        if (writes[i].row == row && writes[i].issued <= cycle &&
            !(writes[i].done >= 0 && writes[i].done < accepted))
          list.push_back(writes[i].entry);
    endfunction

    function automatic bit entry_hits(entry_t entry, bit [31:0] key);
      return entry.valid && entry.key == key;
    endfunction

    function automatic void make_candidates(record item);
      entry_t src_list[$];
      entry_t dst_list[$];
      table_candidates(item.dgram.src_key(), item.accepted, src_list);
      table_candidates(item.dgram.dst_key(), item.accepted, dst_list);
      item.candidates.delete();
      foreach (src_list[s])
        foreach (dst_list[d])
          item.candidates.push_back(translate(item.dgram, src_list[s], dst_list[d], item.cfg));
    endfunction

    // INGRESS
    function automatic void accept_beat(int lane);
      lane_state state = lanes[lane];
      int        count = state.current.beats();
      if (state.beat == 0) begin
        record   item = new();
        entry_t  list[$];
        bit      idle = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (lanes[other].expected.size() != 0)
            idle = 1'b0;
          foreach (lanes[other].expected[i])
            if (!lanes[other].expected[i].started)
              lanes[other].expected[i].contended = 1'b1;
        end
        item.dgram = state.current;
        item.lane = lane;
        item.accepted = cycle;
        item.cfg = cfg;
        item.epoch = epoch;
        item.uncontended = idle && state.gap_percent == 0 && state.ready_percent == 100 &&
                          !table_command_active;
        state.pause_left = state.pause_after_first;
        state.expected.push_back(item);
        state.current_record = item;

        // Lookup bounds
        for (int k = 0; k < 2; k++) begin
          bit [31:0] key = k ? item.dgram.dst_key() : item.dgram.src_key();
          bit        may_hit = 1'b0;
          lookup_upper[bank_of(key)]++;
          table_candidates(key, cycle, list);
          foreach (list[i])
            if (entry_hits(list[i], key))
              may_hit = 1'b1;
          if (may_hit)
            hit_upper[bank_of(key)]++;
        end
      end
      if (state.beat == count - 1) begin
        model_in_pkts[lane]++;
        state.accepted_datagrams++;
      end
      state.beat++;
      state.presenting = 1'b0;
      if (state.beat == count) begin
        state.current = null;
        state.current_record = null;
      end
    endfunction

    function automatic void ingress(int lane);
      lane_state state = lanes[lane];
      bit        ready = (vif.in_tready[lane] === 1'b1);
      if (vif.core_rst_n !== 1'b1) begin
        state.current = null;
        state.current_record = null;
        state.presenting = 1'b0;
        vif.in_tvalid[lane] = 1'b0;
        return;
      end
      if (!state.presenting) begin
        if (state.current == null && state.queue.size() != 0) begin
          state.current = state.queue.pop_front();
          state.beat = 0;
        end
        // A pause of the source after the first beat leaves the datagram uncontended
        if (state.current != null && state.beat == 1 && state.pause_left != 0) begin
          state.pause_left--;
          vif.in_tvalid[lane] = 1'b0;
          return;
        end
        if (state.current == null || (state.gap_percent != 0 && $urandom_range(99) < state.gap_percent)) begin
          vif.in_tvalid[lane] = 1'b0;
          if (state.current_record != null)
            state.current_record.contended = 1'b1;
          return;
        end
        vif.in_tdata[lane] = state.current.beat_data(state.beat);
        vif.in_tkeep[lane] = state.current.beat_keep(state.beat);
        vif.in_tlast[lane] = (state.beat == state.current.beats() - 1);
        vif.in_tvalid[lane] = 1'b1;
        state.presenting = 1'b1;
      end
      if (ready)
        accept_beat(lane);
    endfunction

    // EGRESS AND SCOREBOARD
    function automatic beat_t sample(int lane);
      beat_t beat = '0;
      beat.data = vif.out_tdata[lane];
      beat.keep = vif.out_tkeep[lane];
      beat.last = vif.out_tlast[lane];
      beat.exc_valid = vif.out_exc_valid[lane];
      beat.exc_code = vif.out_exc_code[lane];
      return beat;
    endfunction

    function automatic bit beat_matches(beat_t expected, int lane);
      if (vif.out_tkeep[lane] !== expected.keep || vif.out_tlast[lane] !== expected.last ||
          vif.out_exc_valid[lane] !== expected.exc_valid || vif.out_exc_code[lane] !== expected.exc_code)
        return 1'b0;
      for (int i = 0; i < 64; i++)
        if (expected.keep[i] && expected.care[i] && vif.out_tdata[lane][8*i +: 8] !== expected.data[8*i +: 8])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic void report_mismatch(int lane, record item);
      beat_t expected = item.candidates[0].beats[item.index];
      int    first = -1;
      for (int i = 0; i < 64; i++)
        if (first < 0 && expected.keep[i] && expected.care[i] &&
            vif.out_tdata[lane][8*i +: 8] !== expected.data[8*i +: 8])
          first = i;
      fail($sformatf("lane %0d output beat %0d of datagram accepted in cycle %0d (%s, code %0d/%0d, %0d packets): expected keep %016h last %0d exc %0d/%0d, seen keep %016h last %0b exc %0b/%0d%s",
                     lane, item.index, item.accepted, describe(item.dgram), item.candidates[0].first_code,
                     item.candidates[0].last_code, item.candidates[0].packets, expected.keep, expected.last,
                     expected.exc_valid, expected.exc_code, vif.out_tkeep[lane], vif.out_tlast[lane],
                     vif.out_exc_valid[lane], vif.out_exc_code[lane],
                     first < 0 ? "" : $sformatf(", byte %0d expected %02h seen %02h", first,
                     expected.data[8*first +: 8], vif.out_tdata[lane][8*first +: 8])));
    endfunction

    function automatic void start_record(record item);
      item.started = 1'b1;
      item.first_out = cycle;
      make_candidates(item);
      if (item.uncontended && !item.contended && !item.candidates[0].cut) begin
        int latency = int'(cycle - item.accepted);
        uncontended_count++;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("lane %0d uncontended datagram took %0d cycles to its first output beat (%s)",
                         item.lane, latency, describe(item.dgram)));
      end
    endfunction

    function automatic void complete_record(record item, result outcome);
      lane_state state = lanes[item.lane];
      state.last_outcome = outcome;
      model_out_pkts[item.lane] += outcome.packets;
      model_exc[item.lane] += outcome.exc_beats;
      if (outcome.cut)
        if (outcome.packets > 1)
          model_cut[item.lane]++;
        else
          model_cut_open[item.lane]++;
      if (state.measure && outcome.first_code == 0)
        state.departures.push_back(item.first_out);

      // Lookups that the map must have served: each key once per lane after a table write
      if (outcome.lookups && item.epoch == epoch && epoch_clean) begin
        for (int k = 0; k < 2; k++) begin
          bit [31:0] key = k ? item.dgram.dst_key() : item.dgram.src_key();
          string     name = $sformatf("%0d:%08h", item.lane, key);
          if (!lower_seen.exists(name)) begin
            lower_seen[name] = 1'b1;
            lookup_lower[bank_of(key)]++;
            if (entry_hits(committed(row_of(key), item.accepted), key)) begin
              hit_seen[name] = 1'b1;
              hit_lower[bank_of(key)]++;
            end
          end
        end
      end
    endfunction

    function automatic void consume(int lane);
      lane_state state = lanes[lane];
      record     item;
      result     kept[$];
      if (state.expected.size() == 0) begin
        fail($sformatf("lane %0d sent a beat that no accepted datagram explains (keep %016h last %0b exc %0b/%0d)",
                       lane, vif.out_tkeep[lane], vif.out_tlast[lane], vif.out_exc_valid[lane], vif.out_exc_code[lane]));
        return;
      end
      item = state.expected[0];
      foreach (item.candidates[i])
        if (item.index < item.candidates[i].beats.size() && beat_matches(item.candidates[i].beats[item.index], lane))
          kept.push_back(item.candidates[i]);
      if (kept.size() == 0) begin
        report_mismatch(lane, item);
        void'(state.expected.pop_front());
        return;
      end
      item.candidates = kept;
      item.index++;
      foreach (kept[i])
        if (item.index == kept[i].beats.size()) begin
          complete_record(item, kept[i]);
          void'(state.expected.pop_front());
          break;
        end
    endfunction

    function automatic bit choose_ready(int lane);
      int percent = lanes[lane].ready_percent;
      if (percent >= 100)
        return 1'b1;
      if (percent <= 0)
        return 1'b0;
      return $urandom_range(99) < percent;
    endfunction

    function automatic void egress(int lane);
      lane_state state = lanes[lane];
      bit        ready;
      if (!checking || vif.core_rst_n !== 1'b1) begin
        vif.out_tready[lane] = 1'b1;
        state.stalled = 1'b0;
        if (checking && core_reset_edges >= 8 && vif.out_tvalid[lane] !== 1'b0)
          fail($sformatf("lane %0d out_tvalid is %b during the core reset", lane, vif.out_tvalid[lane]));
        return;
      end
      if (vif.out_tvalid[lane] !== 1'b0 && vif.out_tvalid[lane] !== 1'b1)
        fail($sformatf("lane %0d out_tvalid is %b", lane, vif.out_tvalid[lane]));
      if (vif.out_exc_valid[lane] !== 1'b1 && vif.out_exc_code[lane] !== 4'd0)
        fail($sformatf("lane %0d out_exc_code is %h while out_exc_valid is %b", lane,
                       vif.out_exc_code[lane], vif.out_exc_valid[lane]));
      if (state.stalled && (vif.out_tvalid[lane] !== 1'b1 || sample(lane) !== state.held))
        fail($sformatf("lane %0d output beat changed or tvalid dropped before its transfer", lane));
      ready = choose_ready(lane);
      vif.out_tready[lane] = ready;
      if (vif.out_tvalid[lane] === 1'b1) begin
        if (state.expected.size() != 0 && !state.expected[0].started)
          start_record(state.expected[0]);
        if (ready) begin
          state.stalled = 1'b0;
          consume(lane);
        end else begin
          state.stalled = 1'b1;
          state.held = sample(lane);
        end
      end else begin
        state.stalled = 1'b0;
      end
    endfunction

    // Reset rules at the stream ports
    function automatic void reset_checks();
      for (int lane = 0; lane < 4; lane++) begin
        if (checking && vif.core_rst_n !== 1'b1 && core_reset_edges >= 5 && vif.in_tready[lane] !== 1'b0)
          fail($sformatf("lane %0d in_tready is %b after %0d edges of the core reset", lane,
                         vif.in_tready[lane], core_reset_edges));
        if (vif.core_rst_n === 1'b1 && cycle - core_release_cycle < EMPTY_CYCLES && vif.in_tready[lane] !== 1'b0)
          fail($sformatf("lane %0d in_tready is %b %0d cycles after the core reset, before the table can be empty",
                         lane, vif.in_tready[lane], cycle - core_release_cycle));
        if (checking && vif.core_rst_n === 1'b1 && vif.in_tready[lane] !== 1'b0 && vif.in_tready[lane] !== 1'b1)
          fail($sformatf("lane %0d in_tready is %b", lane, vif.in_tready[lane]));
      end
    endfunction

    // Called on every falling edge of core_clk: outputs are sampled, then inputs driven.
    function automatic void core_negedge();
      if (running) begin
        reset_checks();
        for (int lane = 0; lane < 4; lane++) begin
          egress(lane);
          ingress(lane);
        end
      end
    endfunction

    // APB MASTER
    // One process drives the bus and serves the requests of every test process in order.
    int         apb_resets = 0;
    longint     apb_edges = 0;
    apb_request apb_queue[$];
    longint     last_start_edge;
    longint     last_end_edge;

    function automatic void apb_posedge();
      apb_edges++;
    endfunction

    // Called when apb_presetn falls: the master abandons its access.
    function automatic void apb_reset();
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      apb_resets++;
    endfunction

    // The APB clock falls at 8.3 ns and every 10 ns after.
    function automatic bit at_apb_negedge();
      longint picoseconds = longint'($realtime * 1000.0 + 0.5);
      return picoseconds >= 8300 && (picoseconds - 8300) % 10000 == 0;
    endfunction

    task automatic apb_serve(apb_request request);
      int resets = apb_resets;
      int waits = 0;
      if (vif.apb_presetn !== 1'b1)
        return;
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = request.write;
      vif.apb_paddr = request.addr;
      vif.apb_pwdata = request.wdata;
      request.start_edge = apb_edges;
      @(negedge vif.apb_pclk);
      if (apb_resets == resets && vif.apb_presetn === 1'b1) begin
        vif.apb_penable = 1'b1;
        forever begin
          #2.5;
          if (apb_resets != resets || vif.apb_presetn !== 1'b1)
            break;
          if (vif.apb_pready !== 1'b0 && vif.apb_pready !== 1'b1)
            fail($sformatf("apb_pready is %b during an access to %03h", vif.apb_pready, request.addr));
          if (vif.apb_pready === 1'b1) begin
            request.rdata = vif.apb_prdata;
            request.error = vif.apb_pslverr;
            if (vif.apb_pslverr !== 1'b0 && vif.apb_pslverr !== 1'b1)
              fail($sformatf("apb_pslverr is %b at the end of an access to %03h", vif.apb_pslverr, request.addr));
            @(negedge vif.apb_pclk);
            request.done = 1'b1;
            break;
          end
          @(negedge vif.apb_pclk);
          waits++;
          if (waits > 400) begin
            fail($sformatf("APB access to %03h has no pready after %0d cycles", request.addr, waits));
            break;
          end
        end
      end
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      request.end_edge = apb_edges;
    endtask

    task automatic apb_server();
      apb_request request;
      forever begin
        while (apb_queue.size() == 0)
          @(vif.apb_kick or negedge vif.apb_pclk);
        if (!at_apb_negedge())
          @(negedge vif.apb_pclk);
        request = apb_queue.pop_front();
        apb_serve(request);
        request.finished = 1'b1;
      end
    endtask

    // done is 0 when an APB reset abandoned the access.
    task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit done);
      apb_request request = new();
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      apb_queue.push_back(request);
      vif.apb_kick = ~vif.apb_kick;
      while (!request.finished)
        @(negedge vif.apb_pclk);
      rdata = request.rdata;
      error = request.error;
      done = request.done;
      last_start_edge = request.start_edge;
      last_end_edge = request.end_edge;
    endtask

    function automatic bit apb_idle();
      return apb_queue.size() == 0 && vif.apb_psel !== 1'b1;
    endfunction

    task automatic reg_write(bit [11:0] addr, bit [31:0] value);
      bit [31:0] rdata;
      bit        error;
      bit        done;
      apb_access(1'b1, addr, value, rdata, error, done);
      if (done && error)
        fail($sformatf("write of %08h to %03h ended with pslverr", value, addr));
    endtask

    task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
      bit error;
      bit done;
      apb_access(1'b0, addr, 32'h0, value, error, done);
      if (done && error)
        fail($sformatf("read of %03h ended with pslverr", addr));
    endtask

    task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
      bit [31:0] value;
      reg_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, value, expected,
                       mask));
    endtask

    task automatic reg_expect_error(bit write, bit [11:0] addr, bit [31:0] value = 32'h0,
                                    bit unmapped = 1'b0);
      bit [31:0] rdata;
      bit        error;
      bit        done;
      apb_access(write, addr, value, rdata, error, done);
      if (done && !error)
        fail($sformatf("%s of %03h ended without pslverr", write ? "write" : "read", addr));
      if (done && unmapped && !write && rdata !== 32'h0)
        fail($sformatf("read of unmapped %03h returned %08h", addr, rdata));
    endtask

    // TABLE ACCESS
    bit [31:0] table_shadow [bit [11:0]];

    task automatic table_register(bit [11:0] addr, bit [31:0] value);
      if (table_shadow.exists(addr) && table_shadow[addr] == value)
        return;
      reg_write(addr, value);
      table_shadow[addr] = value;
    endtask

    task automatic wait_not_busy();
      bit [31:0] value;
      int        polls = 0;
      do begin
        reg_read(TBL_CMD, value);
        polls++;
        if (polls > 60) begin
          fail("TBL_CMD stays busy");
          break;
        end
      end while (value[31] !== 1'b0);
    endtask

    bit [31:0] table_command = 32'h1;

    task automatic table_write(bit [9:0] row, entry_t entry);
      write_event change = new();
      table_register(TBL_ROW, {22'b0, row});
      table_register(TBL_KEY, entry.key);
      for (int i = 0; i < 4; i++)
        table_register(TBL_ADDR0 + 4*i, entry.addr[127 - 32*i -: 32]);
      table_register(TBL_MTU, {entry.valid, 15'b0, entry.mtu});
      table_command_active = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        foreach (lanes[lane].expected[i])
          if (!lanes[lane].expected[i].started)
            lanes[lane].expected[i].contended = 1'b1;
      change.row = row;
      change.entry = entry;
      change.issued = cycle;
      change.done = -1;
      writes.push_back(change);
      epoch++;
      epoch_clean = 1'b0;
      reg_write(TBL_CMD, table_command);
      wait_not_busy();
      change.done = cycle;
      epoch++;
      epoch_clean = 1'b1;
      lower_seen.delete();
      table_command_active = 1'b0;
    endtask

    task automatic table_add(bit [31:0] key, bit [127:0] addr, bit [15:0] mtu);
      table_write(row_of(key), '{valid: 1'b1, key: key, addr: addr, mtu: mtu});
    endtask

    task automatic table_read(bit [9:0] row, output entry_t entry);
      bit [31:0] value;
      table_register(TBL_ROW, {22'b0, row});
      table_command_active = 1'b1;
      reg_write(TBL_CMD, 32'd2);
      wait_not_busy();
      table_command_active = 1'b0;
      reg_read(TBL_KEY, value);
      entry.key = value;
      table_shadow[TBL_KEY] = value;
      for (int i = 0; i < 4; i++) begin
        reg_read(TBL_ADDR0 + 4*i, value);
        entry.addr[127 - 32*i -: 32] = value;
        table_shadow[TBL_ADDR0 + 4*i] = value;
      end
      reg_read(TBL_MTU, value);
      entry.mtu = value[15:0];
      entry.valid = value[31];
      table_shadow[TBL_MTU] = value;
    endtask

    task automatic table_read_check(bit [9:0] row);
      entry_t entry;
      entry_t expected = committed(row, cycle);
      table_read(row, entry);
      if (entry !== expected)
        fail($sformatf("table row %0d reads key %08h addr %032h MTU %0d valid %0b, expected key %08h addr %032h MTU %0d valid %0b",
                       row, entry.key, entry.addr, entry.mtu, entry.valid, expected.key, expected.addr,
                       expected.mtu, expected.valid));
    endtask

    // Configuration changes are made only while no datagram is in flight.
    task automatic set_prefix(bit [95:0] prefix);
      reg_write(PREFIX0, prefix[95:64]);
      reg_write(PREFIX1, prefix[63:32]);
      reg_write(PREFIX2, prefix[31:0]);
      cfg.prefix = prefix;
    endtask

    task automatic set_mtu(int value);
      reg_write(MTU, value);
      cfg.mtu = value < 1280 ? 16'd1280 : 16'(value);
    endtask

    // RESETS
    function automatic void clear_model();
      cfg = RESET_CONFIG;
      writes.delete();
      table_shadow.delete();
      lower_seen.delete();
      hit_seen.delete();
      epoch++;
      epoch_clean = 1'b1;
      table_command_active = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].expected.delete();
        lanes[lane].stalled = 1'b0;
        model_in_pkts[lane] = 0;
        model_out_pkts[lane] = 0;
        model_exc[lane] = 0;
        model_cut[lane] = 0;
        model_cut_open[lane] = 0;
        lookup_upper[lane] = 0;
        lookup_lower[lane] = 0;
        hit_upper[lane] = 0;
        hit_lower[lane] = 0;
      end
    endfunction

    task automatic core_reset_assert();
      vif.core_rst_n = 1'b0;
      clear_model();
    endtask

    task automatic core_reset_release();
      vif.core_rst_n = 1'b1;
      core_release_cycle = cycle;
      clear_model();
    endtask

    task automatic wait_ready();
      bit [31:0] value;
      int        polls = 0;
      do begin
        reg_read(STATUS, value);
        polls++;
        if (polls > 100) begin
          fail("STATUS never shows the table ready");
          break;
        end
      end while (value[0] !== 1'b1);
    endtask

    task automatic initial_reset();
      vif.core_rst_n = 1'b0;
      vif.apb_presetn = 1'b0;
      repeat (6) @(negedge vif.apb_pclk);
      for (int lane = 0; lane < 4; lane++)
        if (vif.in_tready[lane] !== 1'b0)
          fail($sformatf("lane %0d in_tready is %b at the end of the first core reset", lane,
                         vif.in_tready[lane]));
      vif.apb_presetn = 1'b1;
      core_reset_release();
      checking = 1'b1;
      wait_ready();
    endtask

    // TRAFFIC HELPERS
    function automatic void send(int lane, datagram dgram);
      lanes[lane].queue.push_back(dgram);
    endfunction

    function automatic bit lanes_idle();
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane].queue.size() != 0 || lanes[lane].current != null || lanes[lane].expected.size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic wait_idle(int limit = 20000);
      longint start = cycle;
      while (!lanes_idle()) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit) begin
          for (int lane = 0; lane < 4; lane++)
            $display("lane %0d: %0d queued, %0d awaiting output, in_tready %b, out_tvalid %b", lane,
                     lanes[lane].queue.size(), lanes[lane].expected.size(), vif.in_tready[lane],
                     vif.out_tvalid[lane]);
          fail($sformatf("traffic did not drain within %0d cycles", limit));
          break;
        end
      end
      repeat (4) @(posedge vif.core_clk);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    function automatic bit [31:0] random_key();
      return $urandom;
    endfunction

    function automatic bit [127:0] random_addr6();
      return {32'h20010db8, 32'($urandom), 32'($urandom), 32'($urandom)};
    endfunction

    // A datagram that translates: random protocol, flags, length and fields.
    function automatic datagram random_datagram(bit [31:0] src, bit [31:0] dst, int min_total = 20,
                                                int max_total = 300);
      int         total = $urandom_range(max_total, min_total);
      int         pick = $urandom_range(9);
      bit [7:0]   protocol = pick < 4 ? 8'd6 : pick < 8 ? 8'd17 : pick == 8 ? 8'd50 : 8'd58;
      bit         df = $urandom_range(1);
      bit         mf = ($urandom_range(4) == 0);
      int         offset = ($urandom_range(4) == 0) ? $urandom_range(8191) : 0;
      return build(total, protocol, src, dst, df, mf, offset, $urandom_range(255, 2), $urandom_range(255));
    endfunction

    // COUNTERS
    task automatic check_counters();
      bit [31:0] value;
      int total_lookups = 0;
      int datagrams = 0;
      for (int lane = 0; lane < 4; lane++) begin
        reg_expect(12'h100 + 16*lane, model_in_pkts[lane]);
        reg_expect(12'h104 + 16*lane, model_out_pkts[lane]);
        reg_expect(12'h108 + 16*lane, model_exc[lane]);
        reg_read(12'h10C + 16*lane, value);
        if (value < model_cut[lane] || value > model_cut[lane] + model_cut_open[lane])
          fail($sformatf("lane %0d CUT reads %0d, expected %0d and up to %0d more for cut datagrams that ended in their first fragment",
                         lane, value, model_cut[lane], model_cut_open[lane]));
        datagrams += model_in_pkts[lane];
      end
      for (int bank = 0; bank < 4; bank++) begin
        bit [31:0] lookups;
        bit [31:0] hits;
        reg_read(12'h200 + 8*bank, lookups);
        reg_read(12'h204 + 8*bank, hits);
        total_lookups += lookups;
        if (lookups > lookup_upper[bank] || lookups < lookup_lower[bank])
          fail($sformatf("bank %0d LOOKUPS %0d outside %0d to %0d", bank, lookups, lookup_lower[bank],
                         lookup_upper[bank]));
        if (hits > lookups || hits > hit_upper[bank] || hits < hit_lower[bank])
          fail($sformatf("bank %0d HITS %0d outside %0d to %0d or above LOOKUPS %0d", bank, hits,
                         hit_lower[bank], hit_upper[bank], lookups));
      end
      if (total_lookups > 2 * datagrams)
        fail($sformatf("%0d lookups for %0d datagrams", total_lookups, datagrams));
      $display("counters checked: %0d datagrams, %0d lookups", datagrams, total_lookups);
    endtask

    // RFC 7915 CASES
    // Each case file holds bytes in hex; an output file holds its packets back to back.
    task automatic load_case(string name, string output_name, int first_code, int packets,
                             output datagram dgram, output result expected);
      byte unsigned bytes_in  [0:2047];
      byte unsigned bytes_out [0:4095];
      int           total;
      int           at = 0;
      foreach (bytes_in[i])
        bytes_in[i] = 8'h00;
      foreach (bytes_out[i])
        bytes_out[i] = 8'h00;
      $readmemh({"tests/cases/", name, "_in.hex"}, bytes_in);
      $readmemh({"tests/cases/", output_name, ".hex"}, bytes_out);
      total = {bytes_in[2], bytes_in[3]};
      dgram = new();
      for (int i = 0; i < total; i++) begin
        dgram.data.push_back(bytes_in[i]);
        dgram.keep.push_back(1'b1);
      end
      while (dgram.data.size() % 64 != 0) begin
        dgram.data.push_back(8'h00);
        dgram.keep.push_back(1'b0);
      end
      expected = new();
      for (int p = 0; p < packets; p++) begin
        byte unsigned bytes[$];
        bit           care[$];
        int           size = (first_code != 0) ? total : 40 + {bytes_out[at+4], bytes_out[at+5]};
        for (int i = 0; i < size; i++) begin
          bytes.push_back(bytes_out[at + i]);
          care.push_back(1'b1);
        end
        add_packet(expected, bytes, care);
        at += size;
      end
      if (first_code != 0) begin
        beat_t beat = expected.beats[0];
        beat.exc_valid = 1'b1;
        beat.exc_code = first_code[3:0];
        expected.beats[0] = beat;
      end
    endtask

    function automatic void check_model_case(string name, datagram dgram, result expected);
      result outcome = translate(dgram, committed(row_of(dgram.src_key()), cycle),
                             committed(row_of(dgram.dst_key()), cycle), cfg);
      if (outcome.beats.size() != expected.beats.size() || outcome.packets != expected.packets) begin
        fail($sformatf("model gives %0d beats in %0d packets for case %s, the case file %0d in %0d", outcome.beats.size(),
                       outcome.packets, name, expected.beats.size(), expected.packets));
        return;
      end
      foreach (outcome.beats[b]) begin
        beat_t mine = outcome.beats[b];
        beat_t theirs = expected.beats[b];
        if (mine.keep != theirs.keep || mine.last != theirs.last || mine.exc_valid != theirs.exc_valid ||
            mine.exc_code != theirs.exc_code || ((mine.data ^ theirs.data) & keep_mask(mine.keep)) != 0) begin
          fail($sformatf("model disagrees with case %s on beat %0d: model %h, case %h", name, b,
                         mine.data, theirs.data));
          return;
        end
      end
      $display("case %s: model agrees with the case file (%0d beats)", name, outcome.beats.size());
    endfunction

    // OUTPUT SHAPES
    // A shape typed from the specification is held against the model before the datagram is sent,
    // and the scoreboard then holds the output to the model. P is one packet without a fragment
    // header, H one packet with one, C a cut into fragments, and a digit the first-beat code.
    // length is the payload length field of the first packet. The table is taken as of the next
    // cycle, the earliest acceptance, so that a write that ended in this one counts.
    function automatic void check_shape(string what, datagram dgram, byte shape, int length = -1);
      result outcome = translate(dgram, committed(row_of(dgram.src_key()), cycle + 1),
                                 committed(row_of(dgram.dst_key()), cycle + 1), cfg);
      beat_t first = outcome.beats[0];
      int    seen_length = {first.data[39:32], first.data[47:40]};
      byte   seen;
      if (outcome.first_code != 0)
        seen = 8'h30 + 8'(outcome.first_code);
      else if (outcome.cut)
        seen = outcome.packets > 1 ? "C" : "c";
      else
        seen = first.data[55:48] == 8'd44 ? "H" : "P";
      if (seen != shape || (outcome.first_code == 0 && length >= 0 && seen_length != length))
        fail($sformatf("%s (%s, revision %s): the model gives shape %s with payload length %0d, the typed table %s with %0d",
                       what, describe(dgram), revision, string'(seen), seen_length, string'(shape), length));
    endfunction

    function automatic bit [511:0] keep_mask(bit [63:0] keep);
      bit [511:0] mask;
      for (int i = 0; i < 64; i++)
        mask[8*i +: 8] = {8{keep[i]}};
      return mask;
    endfunction

    task automatic test_rfc7915();
      string   names [8] = '{"tcp_prefix", "udp_map", "udp_ffff", "esp", "udp_first_fragment",
                             "tcp_later_fragment", "icmp", "tcp_cut"};
      int      codes [8] = '{0, 0, 0, 0, 0, 0, 6, 0};
      int      packets [8] = '{1, 1, 1, 1, 1, 1, 1, 3};
      string   outputs [8];
      bit [31:0] pool[$];
      watchdog_cycles = 60000;

      // B0 outputs of their own: the DF-clear cases lose their fragment header, and tcp_cut's path
      // MTU of 100 is used as 1,280, so it leaves whole
      foreach (names[c]) begin
        outputs[c] = {names[c], "_out"};
        if (b0 && (names[c] == "udp_map" || names[c] == "esp" || names[c] == "tcp_cut"))
          outputs[c] = {names[c], "_out_b0"};
      end
      if (b0)
        packets[7] = 1;

      // Explicit map of the cases
      table_add(32'hC6336407, 128'h20010db8_00640000_00000000_00000007, 16'd1500);
      table_add(32'hC0000221, 128'h20010db8_00010000_00000000_00000021, 16'd1280);
      table_add(32'hCB007109, 128'h20010db8_00710000_00000000_00000009, 16'd100);

      // Typed-in cases on every lane, one lane at a time, then on all lanes together
      foreach (names[c]) begin
        datagram dgram;
        result   expected;
        load_case(names[c], outputs[c], codes[c], packets[c], dgram, expected);
        check_model_case(names[c], dgram, expected);
        for (int lane = 0; lane < 4; lane++) begin
          send(lane, dgram);
          wait_idle();
        end
      end
      foreach (names[c]) begin
        datagram dgram;
        result   expected;
        load_case(names[c], outputs[c], codes[c], packets[c], dgram, expected);
        for (int lane = 0; lane < 4; lane++)
          send(lane, dgram);
      end
      wait_idle();

      // Random translations under the well-known prefix, then a network-specific one
      pool = '{32'hC6336407, 32'hC0000221, 32'hCB007109};
      for (int phase = 0; phase < 2; phase++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lanes[lane].gap_percent = 20;
          for (int n = 0; n < 25; n++) begin
            bit [31:0] src = ($urandom_range(2) == 0) ? pool[$urandom_range(2)] : random_key();
            bit [31:0] dst = ($urandom_range(2) == 0) ? pool[$urandom_range(2)] : random_key();
            send(lane, random_datagram(src, dst));
          end
        end
        wait_idle();
        set_prefix(96'h20010db8_01000000_00000000);
        set_mtu(1400);
      end
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].gap_percent = 0;
    endtask

    // CUT AND FRAGMENT HEADER AT THE THRESHOLDS
    // Rows are total lengths from MTU - 28 to MTU - 19. Columns are DF clear and then DF set, each
    // with no fragment flags, MF, an offset of 185, and MF with that offset.
    task automatic boundary_shapes(string where, int mtu, bit [31:0] src, bit [31:0] dst);
      string a0_shapes [10] = '{"HHHHPHHH", "CCCCP888", "CCCCP888", "CCCCP888", "CCCCP888",
                                "CCCCP888", "CCCCP888", "CCCCP888", "CCCCP888", "CCCC8888"};
      string b0_shapes [10] = '{"PHHHPHHH", "PCCCP888", "PCCCP888", "PCCCP888", "PCCCP888",
                                "PCCCP888", "PCCCP888", "PCCCP888", "PCCCP888", "CCCC8888"};
      int    lane = 0;
      for (int row = 0; row < 10; row++)
        for (int column = 0; column < 8; column++) begin
          datagram dgram = build(mtu - 28 + row, (row + column) % 2 ? 8'd17 : 8'd6, src, dst, column[2],
                                 column[0], column[1] ? 185 : 0);
          check_shape($sformatf("%s, MTU - %0d", where, 28 - row), dgram,
                      b0 ? b0_shapes[row][column] : a0_shapes[row][column]);
          send(lane, dgram);
          lane = (lane + 1) % 4;
        end
      wait_idle();
    endtask

    // CUTS
    task automatic test_cuts();
      bit [31:0] key1280 = 32'h0A000001;
      bit [31:0] key1500 = 32'h0A000102;
      bit [31:0] key576  = 32'h0A000203;
      bit [31:0] key56   = 32'h0A000304;
      bit [31:0] key9216 = 32'h0A000405;
      bit [31:0] key9100 = 32'h0A000506;
      bit [31:0] key_odd = 32'h0A000607;   // 1,279, or 1,283 in B0
      bit [31:0] key1501 = 32'h0A000708;
      bit [31:0] src   = 32'hC0000201;
      bit [31:0] miss  = 32'hC6336411;
      bit [31:0] targets [4];
      datagram   dgram;
      int        lane = 0;
      watchdog_cycles = 90000;
      table_add(key1280, random_addr6(), 16'd1280);
      table_add(key1500, random_addr6(), 16'd1500);
      table_add(key576,  random_addr6(), 16'd576);
      table_add(key56,   random_addr6(), 16'd56);
      table_add(key9216, random_addr6(), 16'd9216);
      table_add(key9100, random_addr6(), 16'd9100);

      // 1,500-byte datagrams at each path MTU, TCP and UDP
      targets = '{key1280, key1500, key576, key56};
      foreach (targets[t]) begin
        send(t, build(1500, 8'd6, src, targets[t]));
        send((t + 1) % 4, build(1500, 8'd17, src, targets[t]));
      end
      send(0, build(1500, 8'd6, src, key576, 1'b0, 1'b1, 100));
      send(1, build(1500, 8'd50, src, key576, 1'b0, 1'b0, 300));
      send(2, build(1500, 8'd6, src, key1500, 1'b1));
      wait_idle();

      // Back-to-back datagrams over the default path MTU, each next one ready as the one
      // before ends
      for (int l = 0; l < 4; l++)
        for (int n = 0; n < 12; n++)
          send(l, build($urandom_range(1500, 1300), 8'd6, src, random_key(), n % 3 == 2, n % 3 == 2));
      wait_idle();

      // 9,000-byte datagrams: cut at the default path MTU, and uncut through the 128-beat FIFO
      send(0, build(9000, 8'd17, src, miss));
      send(1, build(9000, 8'd6, src, key9216, 1'b1));
      send(2, build(9000, 8'd6, src, key9100));
      send(3, build(9000, 8'd6, src, key9216));
      wait_idle();

      // Total lengths around the default path MTU, with and without DF and frag_in
      for (int total = 1280 - 29; total <= 1280 - 18; total++)
        for (int flags = 0; flags < 4; flags++) begin
          send(lane, build(total, 8'd17, src, miss, flags[0], flags[1]));
          lane = (lane + 1) % 4;
        end
      wait_idle();

      // Typed shapes at the default path MTU on a miss and at a hit of 1,500
      boundary_shapes("default path MTU", 1280, src, miss);
      boundary_shapes("hit of 1,500", 1500, src, key1500);

      // The same boundaries at odd path MTUs, on every lane and through every record of a lane.
      // B0 would use 1,279 as 1,280, so it takes 1,283, and its threshold for a datagram that is
      // not a fragment is MTU - 20 with DF clear too.
      table_add(key_odd, random_addr6(), b0 ? 16'd1283 : 16'd1279);
      table_add(key1501, random_addr6(), 16'd1501);
      for (int l = 0; l < 4; l++) begin
        lanes[l].gap_percent = $urandom_range(20);
        lanes[l].ready_percent = 35;
        for (int n = 0; n < 72; n++) begin
          int  mtu = n % 2 ? 1501 : b0 ? 1283 : 1279;
          bit  df = $urandom_range(1);
          bit  mf = $urandom_range(2) == 0;
          int  offset = $urandom_range(3) == 0 ? 64 : 0;
          int  total = ((df || b0) && !mf && offset == 0 ? mtu - 20 : mtu - 28) + ($urandom_range(3) == 0);
          send(l, build(total, 8'd6, n % 3 == 0 ? random_key() : src, n % 2 ? key1501 : key_odd, df, mf,
                        offset));
        end
      end
      wait_idle();

      // Long, short and holed streams
      dgram = build(1000, 8'd6, src, miss);
      set_received(dgram, 1100);
      send(0, dgram);
      dgram = build(1000, 8'd6, src, key576);
      set_received(dgram, 1100);
      send(1, dgram);
      dgram = build(1000, 8'd17, src, miss);
      set_received(dgram, 600);
      send(2, dgram);
      dgram = build(1500, 8'd6, src, key576);
      set_received(dgram, 700);
      send(3, dgram);
      dgram = build(1500, 8'd6, src, key576);
      set_received(dgram, 20 + 528);
      send(0, dgram);
      dgram = build(1500, 8'd6, src, key56);
      set_received(dgram, 21);
      send(1, dgram);
      dgram = build(1000, 8'd6, src, miss);
      dgram.keep[200] = 1'b0;
      send(2, dgram);
      dgram = build(1500, 8'd17, src, key576);
      dgram.keep[700] = 1'b0;
      send(3, dgram);
      dgram = build(1000, 8'd6, src, miss);
      dgram.keep[990] = 1'b0;
      send(0, dgram);
      dgram = build(1000, 8'd6, src, miss);
      set_received(dgram, 900);
      dgram.keep[500] = 1'b0;
      send(1, dgram);
      dgram = build(1024, 8'd6, src, miss);
      for (int i = 960; i < 1024; i++)
        dgram.keep[i] = 1'b0;
      send(2, dgram);
      dgram = build(1024, 8'd17, src, key576);
      set_received(dgram, 1088);
      for (int i = 1024; i < 1088; i++)
        dgram.keep[i] = 1'b0;
      send(3, dgram);
      wait_idle();

      // Random cuts under stalls
      targets = '{key1280, key576, key56, miss};
      for (int l = 0; l < 4; l++) begin
        lanes[l].gap_percent = 10;
        lanes[l].ready_percent = 40 + 15 * l;
        for (int n = 0; n < 12; n++) begin
          dgram = random_datagram(src, targets[$urandom_range(3)], 60, 1800);
          if ($urandom_range(3) == 0)
            set_received(dgram, dgram.received() + $urandom_range(100) - 50);
          send(l, dgram);
        end
      end
      wait_idle();
      for (int l = 0; l < 4; l++) begin
        lanes[l].gap_percent = 0;
        lanes[l].ready_percent = 100;
      end
    endtask

    // EXCEPTIONS
    task automatic test_exceptions();
      bit [31:0] src = 32'hC0000201;
      bit [31:0] dst = 32'hC6336422;
      bit [31:0] key47 = 32'h0B000001;
      bit [31:0] key0  = 32'h0B000102;
      bit [31:0] key55 = 32'h0B000203;
      datagram   list[$];
      datagram   dgram;
      watchdog_cycles = 60000;
      table_add(key47, random_addr6(), 16'd47);
      table_add(key0,  random_addr6(), 16'd0);
      table_add(key55, random_addr6(), 16'd55);

      // Code 1: version
      dgram = build(200, 8'd6, src, dst);
      dgram.data[0] = 8'h65;
      set_header_checksum(dgram);
      list.push_back(dgram);
      dgram = build(60, 8'd17, src, dst);
      dgram.data[0] = 8'h05;
      list.push_back(dgram);
      dgram = build(60, 8'd6, src, dst, 1'b0, 1'b0, 0, 0);
      dgram.data[0] = 8'h75;
      list.push_back(dgram);

      // Code 2: IHL
      dgram = build(200, 8'd6, src, dst);
      dgram.data[0] = 8'h46;
      set_header_checksum(dgram);
      list.push_back(dgram);
      dgram = build(100, 8'd6, src, dst);
      dgram.data[0] = 8'h44;
      dgram.data[10] ^= 8'h55;
      list.push_back(dgram);

      // Code 3: total length or stream under 20 bytes
      dgram = build(200, 8'd6, src, dst);
      set_word16(dgram, 2, 16'd19);
      set_header_checksum(dgram);
      list.push_back(dgram);
      dgram = build(0, 8'd6, src, dst);
      set_received(dgram, 64);
      set_header_checksum(dgram);
      list.push_back(dgram);
      dgram = build(40, 8'd17, src, dst);
      set_received(dgram, 16);
      list.push_back(dgram);
      dgram = build(40, 8'd6, src, dst);
      set_received(dgram, 19);
      dgram.data[10] ^= 8'h01;
      list.push_back(dgram);
      dgram = build(40, 8'd6, src, dst);
      set_received(dgram, 0);
      list.push_back(dgram);

      // Code 4: header checksum
      dgram = build(300, 8'd6, src, dst);
      dgram.data[11] ^= 8'h01;
      list.push_back(dgram);
      dgram = build(50, 8'd17, src, dst, 1'b0, 1'b0, 0, 1);
      dgram.data[10] ^= 8'h80;
      list.push_back(dgram);

      // Code 5: TTL
      list.push_back(build(120, 8'd6, src, dst, 1'b0, 1'b0, 0, 0));
      list.push_back(build(120, 8'd17, src, dst, 1'b1, 1'b0, 0, 1));
      list.push_back(build(120, 8'd1, src, dst, 1'b0, 1'b0, 0, 1));
      list.push_back(build(120, 8'd6, src, dst, 1'b0, 1'b0, 0, 2));

      // Code 6: ICMP passes byte for byte
      list.push_back(build(200, 8'd1, src, dst));
      list.push_back(build(48, 8'd1, src, dst, 1'b1));
      list.push_back(build(1500, 8'd1, src, key47, 1'b1));
      dgram = build(300, 8'd1, src, dst);
      set_received(dgram, 333);
      list.push_back(dgram);

      // Code 7: UDP with a zero checksum and offset 0
      dgram = build(100, 8'd17, src, dst);
      set_word16(dgram, 26, 16'h0000);
      list.push_back(dgram);
      dgram = build(100, 8'd17, src, dst, 1'b0, 1'b1);
      set_word16(dgram, 26, 16'h0000);
      list.push_back(dgram);
      dgram = build(100, 8'd17, src, dst, 1'b0, 1'b0, 40);
      set_word16(dgram, 26, 16'h0000);
      list.push_back(dgram);
      dgram = build(1500, 8'd17, src, dst, 1'b1);
      set_word16(dgram, 26, 16'h0000);
      list.push_back(dgram);

      // Code 8: DF set and too big, TL + 28 compared for a fragment
      list.push_back(build(1261, 8'd6, src, dst, 1'b1));
      list.push_back(build(1260, 8'd6, src, dst, 1'b1));
      list.push_back(build(1253, 8'd6, src, dst, 1'b1, 1'b1));
      list.push_back(build(1252, 8'd6, src, dst, 1'b1, 1'b1));
      list.push_back(build(1255, 8'd6, src, dst, 1'b1, 1'b0, 100));
      list.push_back(build(1255, 8'd17, src, dst, 1'b1, 1'b1));
      list.push_back(build(40, 8'd6, src, key0, 1'b1));
      list.push_back(build(40, 8'd6, src, key47, 1'b1));

      // Code 9: a cut under a path MTU of 56
      list.push_back(build(100, 8'd6, src, key47));
      list.push_back(build(100, 8'd17, src, key0));
      list.push_back(build(100, 8'd6, src, key55));
      list.push_back(build(27, 8'd50, src, key55));
      list.push_back(build(28, 8'd50, src, key55));
      list.push_back(build(20, 8'd50, src, key47));

      // Codes 10 and 11 on translated and untranslated datagrams
      dgram = build(300, 8'd6, src, dst);
      set_received(dgram, 310);
      list.push_back(dgram);
      dgram = build(300, 8'd6, src, dst);
      set_received(dgram, 290);
      list.push_back(dgram);
      dgram = build(300, 8'd17, src, dst);
      dgram.keep[70] = 1'b0;
      list.push_back(dgram);
      dgram = build(300, 8'd17, src, dst);
      dgram.keep[298] = 1'b0;
      set_received(dgram, 280);
      dgram.keep[270] = 1'b0;
      list.push_back(dgram);
      dgram = build(60, 8'd1, src, dst);
      dgram.keep[30] = 1'b0;
      list.push_back(dgram);
      dgram = build(200, 8'd6, src, dst, 1'b0, 1'b0, 0, 1);
      dgram.keep[100] = 1'b0;
      list.push_back(dgram);
      dgram = build(200, 8'd6, src, dst, 1'b0, 1'b0, 0, 1);
      set_received(dgram, 150);
      list.push_back(dgram);
      dgram = build(128, 8'd6, src, dst);
      for (int i = 64; i < 128; i++)
        dgram.keep[i] = 1'b0;
      list.push_back(dgram);

      // Each datagram on every lane, with idle cycles between beats
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].gap_percent = 15;
      foreach (list[i])
        for (int lane = 0; lane < 4; lane++)
          send((i + lane) % 4, list[i]);
      wait_idle();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].gap_percent = 0;
      check_counters();
    endtask

    // MAP
    // A random key whose row falls into the given bank
    function automatic bit [31:0] key_in_bank(int bank);
      bit [31:0] key;
      do
        key = random_key();
      while (bank_of(key) != bank);
      return key;
    endfunction

    // PATH MTU OF A HIT AND DEFAULT PATH MTU
    // Each string gives the shapes of total lengths 100, 1,260 and 1,261 with DF clear and 1,261
    // with DF set, and the lengths their first packets' payload length fields. The last entry is a
    // miss at the default path MTU of 1,280.
    task automatic floor_shapes(bit [31:0] src);
      int        mtus [8] = '{0, 47, 55, 56, 1279, 1280, 1500, -1};
      string     a0_shapes [8] = '{"9998", "9998", "9998", "CCC8", "HCC8", "HCC8", "HHHP", "HCC8"};
      string     b0_shapes [8] = '{"PPC8", "PPC8", "PPC8", "PPC8", "PPC8", "PPC8", "PPPP", "PPC8"};
      int        a0_lengths [8][4] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}, '{-1, -1, -1, -1},
                                       '{16, 16, 16, -1}, '{88, 1232, 1232, -1}, '{88, 1240, 1240, -1},
                                       '{88, 1248, 1249, 1241}, '{88, 1240, 1240, -1}};
      int        b0_lengths [8][4] = '{'{80, 1240, 1240, -1}, '{80, 1240, 1240, -1}, '{80, 1240, 1240, -1},
                                       '{80, 1240, 1240, -1}, '{80, 1240, 1240, -1}, '{80, 1240, 1240, -1},
                                       '{80, 1240, 1241, 1241}, '{80, 1240, 1240, -1}};
      int        totals [4] = '{100, 1260, 1261, 1261};
      bit [31:0] keys [8];
      bit        taken [bit [9:0]];
      datagram   dgram;
      foreach (keys[i]) begin
        do
          keys[i] = key_in_bank(i % 4);
        while (taken.exists(row_of(keys[i])));
        taken[row_of(keys[i])] = 1'b1;
        if (mtus[i] >= 0)
          table_add(keys[i], random_addr6(), 16'(mtus[i]));
      end
      foreach (keys[i])
        for (int k = 0; k < 4; k++) begin
          dgram = build(totals[k], k % 2 ? 8'd17 : 8'd6, src, keys[i], k == 3);
          check_shape(mtus[i] < 0 ? "miss at the default path MTU" : $sformatf("hit of path MTU %0d", mtus[i]),
                      dgram, b0 ? b0_shapes[i][k] : a0_shapes[i][k], b0 ? b0_lengths[i][k] : a0_lengths[i][k]);
          send((i + k) % 4, dgram);
        end

      // A source hit of path MTU 0 leaves the destination's miss at the default
      dgram = build(1261, 8'd6, keys[0], keys[7]);
      check_shape("source hit of path MTU 0", dgram, "C", 1240);
      send(0, dgram);
      dgram = build(1260, 8'd6, keys[1], keys[7]);
      check_shape("source hit of path MTU 47", dgram, b0 ? "P" : "C", 1240);
      send(1, dgram);
      wait_idle();

      // A default path MTU of 1,400 is used as written, on a miss only
      set_mtu(1400);
      for (int k = 0; k < 4; k++) begin
        dgram = build(k < 2 ? 1380 : 1381, 8'd6, src, keys[7], k % 2);
        check_shape("miss at a default path MTU of 1,400", dgram,
                    k % 2 ? (k == 3 ? "8" : "P") : (k == 2 || !b0 ? "C" : "P"), 1360);
        send(k, dgram);
        dgram = build(1381, 8'd17, src, keys[5 + k % 2]);
        check_shape("hit beside a default path MTU of 1,400", dgram, k % 2 ? (b0 ? "P" : "H") : "C",
                    k % 2 ? (b0 ? 1361 : 1369) : 1240);
        send(k, dgram);
      end
      wait_idle();
      set_mtu(1280);
    endtask

    task automatic test_map();
      bit [31:0] src = 32'hC0000201;
      bit [31:0] keys [8];
      bit [31:0] mtu_keys [6];
      int        mtus [6] = '{0, 47, 55, 56, 1279, 1280};
      bit [31:0] first;
      bit [31:0] second;
      bit [31:0] third;
      bit [31:0] flows [4];
      datagram   dgram;
      watchdog_cycles = 150000;

      // Empty table after reset
      for (int row = 0; row < 1024; row += 341)
        table_read_check(row[9:0]);
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 3; n++)
          send(lane, random_datagram(random_key(), random_key(), 20, 200));
      wait_idle();

      // Hits and misses, two keys per bank
      foreach (keys[i]) begin
        keys[i] = key_in_bank(i % 4);
        table_add(keys[i], random_addr6(), 16'(1280 + 40*i));
      end
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 10; n++) begin
          bit [31:0] source = $urandom_range(1) ? keys[$urandom_range(7)] : random_key();
          bit [31:0] target = $urandom_range(1) ? keys[$urandom_range(7)] : random_key();
          send(lane, random_datagram(source, target, 20, 1500));
        end
      wait_idle();
      foreach (keys[i])
        table_read_check(row_of(keys[i]));

      // Path MTUs used as given
      foreach (mtu_keys[i]) begin
        mtu_keys[i] = key_in_bank(i % 4);
        table_add(mtu_keys[i], random_addr6(), 16'(mtus[i]));
      end
      foreach (mtu_keys[i]) begin
        send(i % 4, build(27, 8'd17, src, mtu_keys[i]));
        send((i + 1) % 4, build(100, 8'd6, src, mtu_keys[i]));
        send((i + 2) % 4, build(1400, 8'd17, src, mtu_keys[i]));
        send((i + 3) % 4, build(100, 8'd6, src, mtu_keys[i], 1'b1));
        send(i % 4, build(1300, 8'd6, src, mtu_keys[i], 1'b0, 1'b1, 8));
      end
      wait_idle();
      floor_shapes(src);

      // Default path MTU never below 1,280
      reg_write(MTU, 32'd100);
      reg_expect(MTU, 32'd1280);
      reg_write(MTU, 32'd1279);
      reg_expect(MTU, 32'd1280);
      reg_write(MTU, 32'd0);
      reg_expect(MTU, 32'd1280);
      reg_write(MTU, 32'h12340100);
      reg_expect(MTU, 32'd1280);
      reg_write(MTU, 32'hFFFF05DC);
      reg_expect(MTU, 32'd1500);
      set_mtu(1281);
      reg_expect(MTU, 32'd1281);
      set_mtu(100);
      for (int lane = 0; lane < 4; lane++) begin
        send(lane, build(1253, 8'd6, src, random_key()));
        send(lane, build(1254, 8'd6, src, random_key()));
        send(lane, build(1261, 8'd17, src, random_key(), 1'b1));
      end
      wait_idle();

      // Four banks answering one lane: fresh keys, one datagram right behind the other
      for (int round = 0; round < 3; round++)
        for (int lane = 0; lane < 4; lane++) begin
          bit [31:0] fresh [4];
          foreach (fresh[b]) begin
            fresh[b] = key_in_bank(b);
            if (round == 1 && b < 2)
              table_add(fresh[b], random_addr6(), 16'd1500);
          end
          send(lane, build(40, 8'd6, fresh[0], fresh[1], 1'b1));
          send(lane, build(40, 8'd17, fresh[2], fresh[3], 1'b1));
          send(lane, build(40, 8'd6, fresh[1], fresh[2]));
          send(lane, build(40, 8'd6, fresh[3], fresh[0]));
          wait_idle();
        end

      // A write to a row that holds another key replaces it; an invalid entry and a row that
      // does not belong to the key both miss.
      first = key_in_bank(1);
      second = first ^ 32'h00000401;
      table_add(first, random_addr6(), 16'd1500);
      send(0, build(100, 8'd6, first, first));
      wait_idle();
      table_add(second, random_addr6(), 16'd1400);
      send(1, build(100, 8'd6, first, second));
      send(2, build(100, 8'd6, second, first));
      wait_idle();
      table_write(row_of(first), '{valid: 1'b0, key: first, addr: random_addr6(), mtu: 16'd1500});
      send(3, build(100, 8'd6, first, first));
      third = key_in_bank(2);
      table_write(row_of(third) ^ 10'd4, '{valid: 1'b1, key: third, addr: random_addr6(), mtu: 16'd600});
      send(0, build(900, 8'd6, third, third));
      send(1, build(900, 8'd6, second, second));
      wait_idle();
      table_read_check(row_of(first));
      table_read_check(row_of(third) ^ 10'd4);

      // Commands 0 and 3 do nothing; only write data bits 1 and 0 select the command
      reg_write(TBL_CMD, 32'hFFFFFFFC);
      reg_expect(TBL_CMD, 32'd0);
      reg_write(TBL_CMD, 32'h7FFFFF03);
      reg_expect(TBL_CMD, 32'd0);
      table_read_check(row_of(second));
      table_command = 32'hABCDEF01;
      table_add(third, random_addr6(), 16'd1400);
      table_command = 32'h1;
      send(2, build(100, 8'd6, third, third));
      wait_idle();
      table_read_check(row_of(third));

      // Table writes meeting lookups: four flows run while their entries are rewritten
      foreach (flows[i]) begin
        flows[i] = key_in_bank(i);
        table_add(flows[i], random_addr6(), 16'd1500);
      end
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].gap_percent = 50;
        for (int n = 0; n < 40; n++)
          send(lane, build($urandom_range(200, 40), 8'd6, flows[lane], flows[(lane + n) % 4]));
      end
      for (int round = 0; round < 6; round++) begin
        int flow = round % 4;
        table_add(flows[flow], random_addr6(), 16'(1500 - 100*round));
        for (int lane = 0; lane < 4; lane++)
          lanes[lane].queue.push_front(build(80, 8'd17, flows[flow], flows[(flow + 1) % 4]));
        table_read_check(row_of(flows[(flow + 2) % 4]));
      end
      wait_idle();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].gap_percent = 0;
      check_counters();

      // Every lane floods one bank with keys that hit, so that a wrong key or row in any slot of
      // the bank queue turns a hit into a miss. Table reads of the bank's rows take bank cycles
      // while the queue is full.
      for (int bank = 0; bank < 4; bank++)
        flood_bank(bank);
      check_counters();
      write_between_answers();
    endtask

    function automatic bit same_output(result first, result second);
      if (first.beats.size() != second.beats.size())
        return 1'b0;
      foreach (first.beats[b])
        if (first.beats[b].keep != second.beats[b].keep ||
            ((first.beats[b].data ^ second.beats[b].data) & keep_mask(first.beats[b].keep)) != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // A datagram whose source and destination are the same key sends the destination request a
    // cycle after the source request, into the same bank. When its output shows the old entry for
    // the source and the new one for the destination, the write took the bank between the two
    // lookups, so the destination request was outstanding at the write and its answer must not be
    // kept: the same datagram sent again makes two lookups. The datagram is moved against the
    // write from trial to trial until the write falls between its lookups, and stays in one
    // response register until that happens there.
    task automatic write_between_answers();
      int        bank = 2;
      bit [31:0] key = key_in_bank(bank);
      bit [9:0]  row = row_of(key);
      entry_t    entry = '{valid: 1'b1, key: key, addr: random_addr6(), mtu: 16'd1500};
      int        offset = 24;
      int        step = 8;
      int        last_move = 0;
      int        splits = 0;
      table_write(row, entry);
      for (int trial = 0; trial < 64 && splits < 8; trial++) begin
        entry_t    old_entry = entry;
        datagram   dgram = build(40, 8'd6, key, key);
        int        move;
        int        counts_start [4];
        int        counts_end [4];
        bit        split;
        entry.valid = !entry.valid;
        fork
          table_write(row, entry);
          begin
            while (!(vif.apb_psel === 1'b1 && vif.apb_pwrite === 1'b1 && vif.apb_paddr === TBL_CMD))
              @(posedge vif.core_clk);
            wait_cycles(offset);
            send(0, dgram);
          end
        join
        wait_idle();
        split = same_output(lanes[0].last_outcome, translate(dgram, old_entry, entry, cfg));
        if (split)
          move = 0;
        else if (same_output(lanes[0].last_outcome, translate(dgram, old_entry, old_entry, cfg)))
          move = 1;
        else
          move = -1;

        // The same datagram again: answers read before the write, and an answer outstanding at
        // it, were not kept
        if (move >= 0)
          bank_lookup_counts(counts_start);
        send(0, build(40, 8'd17, key, key));
        wait_idle();
        if (move >= 0) begin
          bank_lookup_counts(counts_end);
          if (counts_end[bank] - counts_start[bank] != 2)
            fail($sformatf("the datagram after a table write that fell %s made %0d lookups of its key, expected 2",
                           split ? "between its source and destination lookups" : "after its lookups",
                           counts_end[bank] - counts_start[bank]));
        end

        // Fresh keys push the key out of the cache; one more datagram moves on to the next
        // response register after a split
        for (int n = 0; n < 6 + split; n++) begin
          send(0, build(40, 8'd6, random_key(), random_key()));
          wait_idle();
        end
        splits += split;
        if (move != 0 && last_move != 0 && move != last_move && step > 1)
          step /= 2;
        if (move != 0)
          last_move = move;
        offset += move * step;
        if (offset < 0)
          offset = 0;
      end
      $display("table writes fell between the two lookups of a datagram %0d times", splits);
      if (splits < 8)
        fail($sformatf("only %0d table writes fell between the two lookups of a datagram", splits));
    endtask

    // Keys of the bank that hit in the table as it stands
    function automatic void hit_keys(int bank, ref bit [31:0] list[$]);
      bit seen [bit [9:0]];
      list.delete();
      foreach (writes[i]) begin
        bit [9:0] row = writes[i].row;
        entry_t   entry = committed(row, cycle);
        if (!seen.exists(row) && entry.valid && row_of(entry.key) == row && bank_of(entry.key) == bank)
          list.push_back(entry.key);
        seen[row] = 1'b1;
      end
    endfunction

    task automatic flood_bank(int bank);
      bit [31:0] pool[$];
      int        sent [4] = '{0, 0, 0, 0};
      bit [127:0] addr = random_addr6();
      hit_keys(bank, pool);
      while (pool.size() < 8) begin
        bit [31:0] key = key_in_bank(bank);
        if (!entry_hits(committed(row_of(key), cycle), key) && committed(row_of(key), cycle).valid == 1'b0) begin
          table_add(key, addr, 16'd1500);
          pool.push_back(key);
        end
      end

      // A full queue is written at its last slot only in a cycle without a pop, which a host read
      // gives, and the lane that the rotating priority ranks first takes it. Each lane steps
      // through the keys in turn, so its four cache entries never hold the next key, and its queue
      // is topped up before each read so that it still offers more than its share when the read
      // lands. A read's own crossing outlasts the command before it, so none finds the table
      // busy. The random spacing in APB cycles moves the reads against the four-cycle rotation,
      // which a fixed spacing would meet at the same lanes every time. Every eighth datagram lies
      // at a threshold of the path MTU of 1,500, with or without MF, and its comparisons are made
      // from its registered length while its answers are still on the way.
      table_register(TBL_ROW, {22'b0, 8'($urandom), 2'(bank)});
      table_command_active = 1'b1;
      for (int read = 0; read < 24; read++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lanes[lane].gap_percent = 15 * lane;
          while (lanes[lane].queue.size() < 48) begin
            int length = sent[lane] % 8 == 7 ? 1500 - 28 + 8 * $urandom_range(1) + $urandom_range(1) :
                                               $urandom_range(60, 40);
            send(lane, build(length, $urandom_range(1) ? 8'd6 : 8'd17,
                             pool[(2*sent[lane] + 3*lane) % pool.size()],
                             pool[(2*sent[lane] + 3*lane + 1) % pool.size()], $urandom_range(1),
                             $urandom_range(1)));
            sent[lane]++;
          end
        end
        if (read == 0)
          wait_cycles(60);
        reg_write(TBL_CMD, 32'd2);
        repeat ($urandom_range(3)) @(negedge vif.apb_pclk);
      end
      wait_idle();

      // Bursts from every lane at once fill the empty queue by up to four entries a cycle, so
      // that each slot is written from each rank, and a host read that lands inside the burst
      // writes the last slot.
      for (int burst = 0; burst < 32; burst++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lanes[lane].gap_percent = 0;
          for (int n = 0; n < 12; n++)
            send(lane, build(40, n % 2 ? 8'd6 : 8'd17, pool[$urandom_range(pool.size() - 1)],
                             pool[$urandom_range(pool.size() - 1)]));
        end
        reg_write(TBL_CMD, 32'd2);
        wait_idle();
      end
      wait_not_busy();
      table_command_active = 1'b0;
      for (int i = 0; i < 4; i++)
        table_shadow.delete(TBL_ADDR0 + 4*i);
      table_shadow.delete(TBL_KEY);
      table_shadow.delete(TBL_MTU);
      wait_idle();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].gap_percent = 0;
    endtask

    // APB
    task automatic test_apb();
      bit [11:0] unmapped [10] = '{12'h00C, 12'h040, 12'h044, 12'h0FC, 12'h140, 12'h1F0, 12'h220,
                                   12'h3FC, 12'h800, 12'hFFC};
      bit [11:0] writable [12] = '{CTRL, PREFIX0, PREFIX1, PREFIX2, MTU, TBL_ROW, TBL_KEY, TBL_ADDR0,
                             TBL_ADDR0 + 4, TBL_ADDR0 + 8, TBL_ADDR0 + 12, TBL_MTU};
      bit [31:0] masks [12] = '{32'h0000000F, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h0000FFFF,
                                32'h000003FF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
                                32'hFFFFFFFF, 32'h8000FFFF};
      bit [31:0] patterns [2] = '{32'hA5C3_5A3C, 32'h5A3C_A5C3};
      bit [31:0] keys [6];
      bit [31:0] value;
      bit [31:0] previous;
      datagram   dgram;
      watchdog_cycles = 90000;

      // Reset values
      reg_expect(ID, ID_VALUE);
      reg_expect(CTRL, 32'h0000000F);
      reg_expect(STATUS, 32'h00000001);
      reg_expect(PREFIX0, 32'h0064FF9B);
      reg_expect(PREFIX1, 32'h00000000);
      reg_expect(PREFIX2, 32'h00000000);
      reg_expect(MTU, 32'h00000500);
      for (int i = 5; i < 12; i++)
        reg_expect(writable[i], 32'h0);
      reg_expect(TBL_CMD, 32'h0);
      for (int addr = 12'h100; addr < 12'h140; addr += 4)
        reg_expect(addr[11:0], 32'h0);
      for (int addr = 12'h200; addr < 12'h220; addr += 4)
        reg_expect(addr[11:0], 32'h0);

      // Read-write registers hold what was written, within their fields
      foreach (patterns[p])
        foreach (writable[i]) begin
          reg_write(writable[i], patterns[p]);
          reg_expect(writable[i], patterns[p] & masks[i]);
        end
      reg_write(CTRL, 32'hF);
      set_prefix(RESET_CONFIG.prefix);
      set_mtu(1280);
      table_shadow.delete();

      // Read-only registers
      reg_expect_error(1'b1, ID, 32'h0);
      reg_expect(ID, ID_VALUE);
      reg_expect_error(1'b1, STATUS, 32'hFFFFFFFF);
      reg_expect(STATUS, 32'h00000001);
      reg_expect_error(1'b1, 12'h100, 32'h12345678);
      reg_expect_error(1'b1, 12'h114, 32'h12345678);
      reg_expect_error(1'b1, 12'h128, 32'h12345678);
      reg_expect_error(1'b1, 12'h13C, 32'h12345678);
      reg_expect_error(1'b1, 12'h200, 32'h12345678);
      reg_expect_error(1'b1, 12'h21C, 32'h12345678);
      reg_expect(12'h100, 32'h0);
      reg_expect(12'h114, 32'h0);
      reg_expect(12'h21C, 32'h0);

      // Unmapped addresses
      foreach (unmapped[i]) begin
        reg_expect_error(1'b0, unmapped[i], 32'h0, 1'b1);
        reg_expect_error(1'b1, unmapped[i], 32'hFFFFFFFF, 1'b1);
      end

      // The two low address bits are ignored
      reg_expect(12'h001, ID_VALUE);
      reg_expect(12'h003, ID_VALUE);
      reg_write(12'h016, 32'h01020304);
      reg_expect(PREFIX1, 32'h01020304);
      reg_write(12'h015, 32'h0);
      cfg = RESET_CONFIG;

      // Commands 0 and 3 do nothing
      reg_write(TBL_CMD, 32'd0);
      reg_expect(TBL_CMD, 32'd0);
      reg_write(TBL_CMD, 32'd3);
      reg_expect(STATUS, 32'h00000001);

      // Traffic with cuts and exceptions, counters read on the way and checked exactly at the end
      foreach (keys[i]) begin
        keys[i] = key_in_bank(i % 4);
        table_add(keys[i], random_addr6(), i < 2 ? 16'd576 : 16'd1500);
      end
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].gap_percent = 10;
        for (int n = 0; n < 16; n++) begin
          bit [31:0] source = $urandom_range(1) ? keys[$urandom_range(5)] : random_key();
          bit [31:0] target = $urandom_range(1) ? keys[$urandom_range(5)] : random_key();
          dgram = random_datagram(source, target, 20, 1400);
          case ($urandom_range(7))
            0: dgram.data[9] = 8'd1;
            1: dgram.data[8] = 8'd1;
            2: set_received(dgram, dgram.received() + 7);
            3: if (dgram.received() > 21) dgram.keep[$urandom_range(dgram.received() - 2, 20)] = 1'b0;
            default: ;
          endcase
          set_header_checksum(dgram);
          send(lane, dgram);
        end
      end
      previous = 0;
      for (int n = 0; n < 6; n++) begin
        reg_read(12'h100, value);
        if (value < previous || value > model_in_pkts[0])
          fail($sformatf("IN_PKTS of lane 0 reads %0d after %0d, with %0d accepted", value, previous,
                         model_in_pkts[0]));
        previous = value;
      end
      wait_idle();
      check_counters();

      // Lane disable in mid-datagram: the datagram completes, the next waits until enabled
      lanes[1].gap_percent = 85;
      send(1, build(3000, 8'd6, keys[2], keys[3]));
      send(1, build(100, 8'd17, keys[3], keys[2]));
      while (lanes[1].current == null || lanes[1].beat == 0)
        @(posedge vif.core_clk);
      reg_write(CTRL, 32'hD);
      if (lanes[1].current == null || lanes[1].current.beats() == 2)
        fail("test setup: the long datagram ended before the lane was disabled");
      for (int n = 0; lanes[1].current == null || lanes[1].current.beats() != 2; n++) begin
        @(posedge vif.core_clk);
        if (n == 5000) begin
          fail("the datagram in flight when its lane was disabled did not complete");
          break;
        end
      end
      send(0, build(300, 8'd6, keys[4], keys[5]));
      wait_cycles(300);
      if (lanes[1].beat != 0 || lanes[1].current == null)
        fail("lane 1 accepted a datagram while disabled");
      if (lanes[0].current != null || lanes[0].queue.size() != 0)
        fail("lane 0 stopped while lane 1 was disabled");
      reg_write(CTRL, 32'h0);
      for (int lane = 0; lane < 4; lane++)
        send(lane, build(64, 8'd6, keys[0], keys[1]));
      wait_cycles(300);
      for (int lane = 0; lane < 4; lane++)
        if (vif.in_tready[lane] !== 1'b0)
          fail($sformatf("lane %0d ready while every lane is disabled", lane));
      reg_write(CTRL, 32'hF);
      lanes[1].gap_percent = 0;
      wait_idle();
      check_counters();
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      bit [31:0] keys [4];
      int        accepted [4];
      longint    start;
      bit        stalled;
      watchdog_cycles = 60000;
      foreach (keys[i]) begin
        keys[i] = key_in_bank(i);
        table_add(keys[i], random_addr6(), i == 0 ? 16'd576 : 16'd1500);
      end

      // Random out_tready with cuts and exceptions
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].ready_percent = 20 + 25 * lane;
        lanes[lane].gap_percent = 5;
        for (int n = 0; n < 14; n++) begin
          datagram dgram = random_datagram(keys[$urandom_range(3)], $urandom_range(1) ? keys[0] : random_key(),
                                        20, 1000);
          if (n % 5 == 4)
            dgram.data[9] = 8'd1;
          set_header_checksum(dgram);
          send(lane, dgram);
        end
      end
      wait_idle();

      // out_tready held low while one-beat datagrams keep coming
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].ready_percent = 0;
        lanes[lane].gap_percent = 0;
        accepted[lane] = lanes[lane].accepted_datagrams;
        for (int n = 0; n < 200; n++)
          send(lane, build(40, $urandom_range(1) ? 8'd6 : 8'd17, keys[$urandom_range(3)], random_key(),
                           $urandom_range(1)));
      end
      start = cycle;
      do begin
        stalled = 1'b1;
        wait_cycles(50);
        for (int lane = 0; lane < 4; lane++)
          if (vif.in_tready[lane] !== 1'b0 || lanes[lane].queue.size() == 0)
            stalled = 1'b0;
      end while (!stalled && cycle - start < 3000);
      if (!stalled)
        fail("a lane did not stall at the west edge with out_tready held low");
      for (int lane = 0; lane < 4; lane++) begin
        $display("lane %0d stalled after %0d one-beat datagrams", lane,
                 lanes[lane].accepted_datagrams - accepted[lane]);
        accepted[lane] = lanes[lane].accepted_datagrams;
      end
      wait_cycles(200);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane].accepted_datagrams != accepted[lane])
          fail($sformatf("lane %0d accepted datagrams while its output was stalled", lane));
        if (vif.out_tvalid[lane] !== 1'b1)
          fail($sformatf("lane %0d holds translated datagrams but waits for out_tready before out_tvalid", lane));
      end

      // Release and check everything
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].ready_percent = 60;
      wait_idle();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].ready_percent = 100;

      // Fresh keys of one bank from every lane, one beat each: the bank queue and the lane
      // FIFOs fill and the credits run out.
      for (int bank = 0; bank < 4; bank += 3)
        for (int lane = 0; lane < 4; lane++)
          for (int n = 0; n < 30; n++)
            send(lane, build(40, 8'd17, key_in_bank(bank), key_in_bank(bank), $urandom_range(1)));
      wait_idle();
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 30; n++)
          send(lane, build(40, 8'd6, key_in_bank($urandom_range(1)), key_in_bank($urandom_range(1))));
      wait_idle();

      // Lengths at both thresholds, with and without DF and MF, whose answers wait behind a busy
      // bank
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 16; n++) begin
          bit df = n % 2;
          send(lane, build(40, 8'd17, key_in_bank(2), key_in_bank(2)));
          send(lane, build(40, 8'd17, key_in_bank(2), key_in_bank(2)));
          send(lane, build((n % 4 < 2 ? 1280 - 28 : 1280 - 20) + (n / 4) % 2, 8'd6, key_in_bank(2),
                           key_in_bank(2), df, n >= 8));
        end
      wait_idle();
      check_counters();
      stored_records(keys[1]);
      stored_long_records(keys[1]);
      check_counters();
    endtask

    // The output is held while an exception datagram is next out, so the translated datagrams
    // behind it complete their lookups and are stored in their records until the records run out.
    // Short path MTUs and lengths of 40 to 64 bytes give the records different path MTUs, cut and
    // code 8 results and last beats. A record is taken by every datagram, so padding datagrams
    // move each round's first record on by 11.
    task automatic stored_records(bit [31:0] src);
      bit [31:0] key60 = key_in_bank(1);
      bit [31:0] key88 = key_in_bank(2);
      table_add(key60, random_addr6(), 16'd60);
      table_add(key88, random_addr6(), 16'd88);
      for (int round = 0; round < 6; round++) begin
        int first_record = 8 + 11 * round;
        for (int lane = 0; lane < 4; lane++) begin
          int padding = (first_record - lanes[lane].accepted_datagrams) % 64;
          if (padding < 0)
            padding += 64;
          for (int n = 0; n < padding; n++)
            send(lane, build(40, 8'd6, src, random_key()));
        end
        wait_idle();
        for (int lane = 0; lane < 4; lane++) begin
          int accepted = lanes[lane].accepted_datagrams;
          lanes[lane].ready_percent = 0;
          for (int n = 0; n < 4; n++)
            send(lane, build(40, 8'd1, src, random_key()));
          for (int n = 0; n < 70; n++) begin
            int        pick = $urandom_range(3);
            bit [31:0] dst = pick == 0 ? key60 : pick == 1 ? key88 : pick == 2 ? src : random_key();
            send(lane, build($urandom_range(64, 40), $urandom_range(1) ? 8'd6 : 8'd17, src, dst,
                             $urandom_range(1)));
          end
        end
        wait_cycles(400);
        for (int lane = 0; lane < 4; lane++) begin
          $display("lane %0d holds %0d datagrams from record %0d with its output stalled", lane,
                   74 - lanes[lane].queue.size(), first_record);
          lanes[lane].ready_percent = 60;
        end
        wait_idle();
      end
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].ready_percent = 100;
    endtask

    // Long and one-beat datagrams take turns behind a held exception, so each stored record is
    // followed by one with other comparisons and often another path MTU, and a record that takes a
    // later datagram's values shows it. Only long datagrams set the comparisons when no path MTU is
    // under 1,280, as in B0. They lie at the thresholds, two of the path MTUs are odd, and MF is
    // random. The first stored record moves on by 11 each round.
    task automatic stored_long_records(bit [31:0] src);
      bit [31:0] key1301 = key_in_bank(1);
      bit [31:0] key1401 = key_in_bank(2);
      table_add(key1301, random_addr6(), 16'd1301);
      table_add(key1401, random_addr6(), 16'd1401);
      for (int round = 0; round < 6; round++) begin
        int first_record = 11 * round;
        int accepted [4];
        for (int lane = 0; lane < 4; lane++) begin
          int padding = (first_record - lanes[lane].accepted_datagrams) % 64;
          if (padding < 0)
            padding += 64;
          for (int n = 0; n < padding; n++)
            send(lane, build(40, 8'd6, src, random_key()));
        end
        wait_idle();
        for (int lane = 0; lane < 4; lane++) begin
          accepted[lane] = lanes[lane].accepted_datagrams;
          lanes[lane].ready_percent = 0;
          for (int n = 0; n < 4; n++)
            send(lane, build(40, 8'd1, src, random_key()));
          for (int n = 0; n < 11; n++) begin
            int        pick = $urandom_range(2);
            bit [31:0] dst = pick == 0 ? random_key() : pick == 1 ? key1301 : key1401;
            int        mtu = pick == 0 ? 1280 : pick == 1 ? 1301 : 1401;
            int        total = n % 2 ? mtu - 28 + 8 * $urandom_range(1) + $urandom_range(1) :
                                       $urandom_range(64, 40);
            send(lane, build(total, $urandom_range(1) ? 8'd6 : 8'd17, src, dst, $urandom_range(1),
                             $urandom_range(1)));
          end
        end
        wait_cycles(400);
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane].accepted_datagrams - accepted[lane] != 15)
            fail($sformatf("test setup: lane %0d took %0d of 15 datagrams with its output stalled", lane,
                           lanes[lane].accepted_datagrams - accepted[lane]));
          lanes[lane].ready_percent = 60;
        end
        wait_idle();
      end
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].ready_percent = 100;
    endtask

    // RESET TESTS
    longint core_fall_edge = 0;
    longint core_rise_edge = 0;

    // The APB side learns of a core reset through two flops and a register; an access that ends
    // on the fifth APB edge after the reset falls, or later, must see it.
    int core_reset_seen = 5;

    task automatic pulse_core_reset(real length_ns);
      core_fall_edge = apb_edges;
      core_rise_edge = 64'h1000_0000_0000_0000;
      core_reset_assert();
      #(length_ns);
      core_reset_release();
      core_rise_edge = apb_edges;
    endtask

    task automatic pulse_apb_reset(real length_ns);
      vif.apb_presetn = 1'b0;
      #(length_ns);
      vif.apb_presetn = 1'b1;
    endtask

    // An access that overlaps a core reset ends with pslverr once the APB side can know of it.
    function automatic void judge_access(bit core_hit, longint start_edge, longint end_edge, bit error,
                                         bit done, string what);
      if (done && core_hit && end_edge >= core_fall_edge + core_reset_seen && start_edge < core_rise_edge &&
          !error)
        fail($sformatf("%s overlapping a core reset ended without pslverr", what));
    endfunction

    task automatic check_config_reset();
      reg_expect(CTRL, 32'hF);
      reg_expect(PREFIX0, 32'h0064FF9B);
      reg_expect(PREFIX1, 32'h0);
      reg_expect(MTU, 32'd1280);
      reg_expect(TBL_ADDR0 + 8, late_write_value);
    endtask

    // One datagram per lane, checked by the scoreboard, and an idle DUT afterwards.
    task automatic sanity_traffic(bit [31:0] key);
      for (int lane = 0; lane < 4; lane++)
        send(lane, build($urandom_range(300, 40), 8'd6, key, random_key()));
      wait_idle(3000);
      reg_expect(ID, ID_VALUE);
    endtask

    task automatic background_traffic(int count, int gap, bit [31:0] key);
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].gap_percent = gap;
        for (int n = 0; n < count; n++)
          send(lane, random_datagram($urandom_range(1) ? key : random_key(), random_key(), 20, 600));
      end
    endtask

    task automatic test_reset_core();
      bit [31:0] key = key_in_bank(0);
      bit [31:0] value;
      bit [31:0] rdata;
      bit        error;
      bit        done;
      longint    start_edge;
      longint    release_cycle;
      watchdog_cycles = 40000;
      table_add(key, random_addr6(), 16'd1500);
      set_prefix(96'h20010db8_00000000_00000000);
      set_mtu(1500);
      reg_write(CTRL, 32'hF);

      // Core reset in mid-traffic, with accesses while it is held
      background_traffic(30, 20, key);
      wait_cycles(400 + $urandom_range(200));
      @(negedge vif.apb_pclk);
      fork
        begin
          bit [31:0] id_value;
          bit        id_error;
          bit        id_done;
          repeat (5) @(negedge vif.apb_pclk);
          apb_access(1'b0, ID, 32'h0, id_value, id_error, id_done);
          if (!id_done || id_error || id_value !== ID_VALUE)
            fail($sformatf("ID during the core reset reads %08h with pslverr %b", id_value, id_error));
          reg_expect_error(1'b1, PREFIX1, 32'h55555555);
          reg_expect_error(1'b0, CTRL);
          reg_expect_error(1'b1, TBL_CMD, 32'd1);
          for (int lane = 0; lane < 4; lane++)
            lanes[lane].queue.delete();
        end
      join_none
      pulse_core_reset(600.0);
      if (!apb_idle())
        fail("test setup: the accesses during the core reset outlasted it");

      // First cycle after the reset: a table command and a datagram on every lane. The command
      // waits, busy, until the table is empty.
      release_cycle = cycle;
      for (int lane = 0; lane < 4; lane++)
        send(lane, build(100, 8'd6, key, random_key()));
      reg_write(TBL_CMD, 32'd2);
      apb_access(1'b1, TBL_CMD, 32'd2, rdata, error, done);
      if (cycle - release_cycle < EMPTY_CYCLES && !error)
        fail("a table command while the previous one is busy ended without pslverr");
      if (cycle - release_cycle >= EMPTY_CYCLES)
        fail($sformatf("test setup: the busy table command ended %0d cycles after the reset", cycle - release_cycle));
      reg_read(STATUS, value);
      if (cycle - release_cycle < EMPTY_CYCLES && value[1:0] !== 2'b10)
        fail($sformatf("STATUS reads %08h %0d cycles after the core reset, while the table is emptied",
                       value, cycle - release_cycle));
      wait_not_busy();
      reg_expect(TBL_KEY, 32'h0);
      reg_expect(STATUS, 32'h1);
      table_shadow.delete();
      wait_idle(3000);

      // Registers, counters and table are back to their reset state
      check_config_reset();
      table_read_check(row_of(key));
      check_counters();
      sanity_traffic(key);

      // A second core reset, with the outputs stalling
      for (int lane = 0; lane < 4; lane++)
        lanes[lane].ready_percent = 30;
      background_traffic(20, 0, key);
      wait_cycles(300);
      pulse_core_reset(40.0 + $urandom_range(200));
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].queue.delete();
        lanes[lane].ready_percent = 100;
        lanes[lane].gap_percent = 0;
      end
      wait_ready();
      check_config_reset();
      sanity_traffic(key);
      check_counters();
    endtask

    task automatic test_reset_apb();
      bit [31:0] key = key_in_bank(3);
      bit [31:0] rdata;
      bit [31:0] value;
      bit [31:0] current;
      bit        error;
      bit        done;
      watchdog_cycles = 40000;
      table_add(key, random_addr6(), 16'd576);
      set_prefix(96'h20010db8_00000000_00000000);
      set_mtu(1400);
      reg_write(TBL_ADDR0 + 4, 32'h11111111);

      // APB reset with the slave idle, then in mid-access at each cycle of the access
      background_traffic(40, 30, key);
      wait_cycles(200);
      @(negedge vif.apb_pclk);
      pulse_apb_reset(40.0);
      reg_expect(PREFIX0, 32'h20010db8);
      current = 32'h11111111;
      for (int k = 0; k < 8; k++) begin
        bit        write = k % 2;
        bit [31:0] next = 32'h22222222 + k;
        fork
          apb_access(write, write ? TBL_ADDR0 + 4 : 12'h100 + 4*k, next, rdata, error, done);
        join_none
        repeat (k) @(negedge vif.apb_pclk);
        #($urandom_range(9000) / 1000.0);
        pulse_apb_reset(40.0 + $urandom_range(30));

        // The first access after the reset is carried out normally
        reg_read(TBL_ADDR0 + 4, value);
        if (value !== current && !(write && value === next))
          fail($sformatf("TBL_ADDR1 reads %08h after an APB reset during %s", value,
                         write ? $sformatf("a write of %08h", next) : "a read"));
        reg_write(TBL_ADDR0 + 4, next);
        current = next;
      end
      table_shadow.delete();

      // Traffic went on untouched, and the core side kept its state
      wait_idle();
      reg_expect(PREFIX0, 32'h20010db8);
      reg_expect(MTU, 32'd1400);
      table_read_check(row_of(key));
      check_counters();
      sanity_traffic(key);
    endtask

    // Short resets: 4 APB periods, from a random state and at each cycle of a crossing access
    task automatic min_reset(int kind, real length_ns);
      if (kind != 1)
        fork
          pulse_core_reset(length_ns);
        join_none
      if (kind != 0)
        fork
          pulse_apb_reset(length_ns + (kind == 2 ? $urandom_range(3000) / 1000.0 : 0.0));
        join_none
      #(length_ns + 4.0);
      if (kind != 1)
        for (int lane = 0; lane < 4; lane++)
          lanes[lane].queue.delete();
    endtask

    task automatic after_min_reset(int kind, bit [31:0] key);
      #20;
      while (!apb_idle())
        @(negedge vif.apb_pclk);
      if (kind != 1) begin
        wait_ready();
        check_config_reset();
        table_add(key, random_addr6(), 16'd1500);
      end
      sanity_traffic(key);
    endtask

    bit        background_apb = 1'b0;
    bit        background_running = 1'b0;
    bit [31:0] late_write_value = 32'h0;   // TBL_ADDR2 written after the last core reset began

    task automatic apb_activity();
      bit [11:0] reads [6] = '{CTRL, STATUS, PREFIX0, MTU, 12'h100, 12'h204};
      bit [31:0] rdata;
      bit        error;
      bit        done;
      bit [31:0] value;
      background_running = 1'b1;
      while (background_apb) begin
        if (vif.apb_presetn === 1'b1) begin
          if ($urandom_range(1)) begin
            apb_access(1'b0, reads[$urandom_range(5)], 32'h0, rdata, error, done);
          end else begin
            value = 32'(cycle);
            apb_access(1'b1, TBL_ADDR0 + 8, value, rdata, error, done);
            if (done && !error && last_end_edge >= core_fall_edge + core_reset_seen)
              late_write_value = value;
          end
          judge_access(1'b1, last_start_edge, last_end_edge, error, done, "a background access");
        end
        repeat ($urandom_range(3)) @(negedge vif.apb_pclk);
      end
      background_running = 1'b0;
    endtask

    task automatic test_reset_min();
      bit [31:0] key = key_in_bank(2);
      int        length;
      bit [31:0] rdata;
      bit        error;
      bit        done;
      longint    start_edge;
      longint    end_edge;
      watchdog_cycles = 90000;
      table_add(key, random_addr6(), 16'd1500);

      // Measure one crossing access
      start_edge = apb_edges;
      reg_read(PREFIX1, rdata);
      length = int'(apb_edges - start_edge);
      $display("a core-side register access takes %0d APB cycles", length);

      // From a random state: traffic and APB activity running
      for (int n = 0; n < 6; n++) begin
        int kind = n % 3;
        background_traffic(12, 20, key);
        background_apb = 1'b1;
        fork
          apb_activity();
        join_none
        wait_cycles($urandom_range(400, 50));
        #($urandom_range(10000) / 1000.0);
        late_write_value = 32'h0;
        core_fall_edge = 64'h1000_0000_0000_0000;
        min_reset(kind, 40.0);
        background_apb = 1'b0;
        while (background_running)
          @(negedge vif.apb_pclk);
        table_shadow.delete();
        for (int lane = 0; lane < 4; lane++)
          lanes[lane].gap_percent = 0;
        after_min_reset(kind, key);
      end

      // At each cycle of an access to a core-side register
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k <= length + 1; k++) begin
          bit write = k % 2;
          late_write_value = 32'h0;
          @(negedge vif.apb_pclk);
          start_edge = apb_edges;
          fork
            begin
              apb_access(write, write ? TBL_ADDR0 + 8 : PREFIX1, 32'hCAFE0000 + k, rdata, error, done);
              if (kind == 0)
                judge_access(1'b1, last_start_edge, last_end_edge, error, done, "an access");
            end
          join_none
          repeat (k) @(negedge vif.apb_pclk);
          #($urandom_range(9000) / 1000.0);
          min_reset(kind, 40.0);
          table_shadow.delete();
          after_min_reset(kind, key);
        end
    endtask

    // WORKLOAD
    function automatic real lane_mpps(int lane);
      longint times[$] = lanes[lane].departures;
      if (times.size() < 2)
        return 0.0;
      return (times.size() - 1) * 1000.0 / (real'(times[times.size() - 1] - times[0]) * period_ns);
    endfunction

    task automatic measure_lanes(string label, output real slowest);
      slowest = 1.0e9;
      for (int lane = 0; lane < 4; lane++) begin
        real rate = lane_mpps(lane);
        $display("%s lane %0d: %0d datagrams at %0.2f Mpps", label, lane, lanes[lane].departures.size(), rate);
        if (rate < slowest)
          slowest = rate;
        lanes[lane].departures.delete();
        lanes[lane].measure = 1'b0;
      end
    endtask

    task automatic bank_lookups(output int total);
      bit [31:0] value;
      total = 0;
      for (int bank = 0; bank < 4; bank++) begin
        reg_read(12'h200 + 8*bank, value);
        total += value;
      end
    endtask

    task automatic line_rate_run(bit [31:0] srcs [4], bit [31:0] dsts [4], int count, bit random_keys,
                                 bit [31:0] pool [16]);
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].measure = 1'b1;
        lanes[lane].gap_percent = 0;
        lanes[lane].departures.delete();
        for (int n = 0; n < count; n++) begin
          bit [31:0] src = srcs[lane];
          bit [31:0] dst = dsts[lane];
          if (random_keys) begin
            src = random_key();
            dst = $urandom_range(3) == 0 ? pool[$urandom_range(15)] : random_key();
          end
          send(lane, build(128, $urandom_range(1) ? 8'd6 : 8'd17, src, dst));
        end
      end
      wait_idle();
    endtask

    task automatic test_workload();
      bit [31:0] pool [16];
      bit [31:0] none [4] = '{0, 0, 0, 0};
      real       slowest;
      int        count = 300;
      watchdog_cycles = 30000;
      void'($value$plusargs("datagrams=%d", count));
      foreach (pool[i]) begin
        pool[i] = key_in_bank(i % 4);
        table_add(pool[i], random_addr6(), 16'd1500);
      end

      // Uncontended datagrams on every lane: misses, hits, repeated keys, exceptions
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] fresh = random_key();
        datagram   list[$];
        list.push_back(build(128, 8'd6, random_key(), random_key()));
        list.push_back(build(128, 8'd17, pool[lane], pool[lane + 4], 1'b1));
        list.push_back(build(40, 8'd6, fresh, pool[lane + 8]));
        list.push_back(build(40, 8'd6, fresh, pool[lane + 8]));
        list.push_back(build(64, 8'd17, pool[lane + 12], fresh, 1'b0, 1'b1));
        list.push_back(build(200, 8'd1, fresh, fresh));
        list.push_back(build(1200, 8'd6, random_key(), pool[lane]));
        list.push_back(build(1400, 8'd6, random_key(), random_key()));
        list.push_back(build(1260, 8'd17, random_key(), random_key(), 1'b1, 1'b1));
        list.push_back(build(1252, 8'd17, random_key(), random_key(), 1'b1, 1'b1));
        list.push_back(build(1261, 8'd6, random_key(), random_key(), 1'b1));
        foreach (list[i]) begin
          send(lane, list[i]);
          wait_idle();
        end
      end
      if (uncontended_count < 40)
        fail($sformatf("only %0d datagrams were measured uncontended", uncontended_count));

      // Back-to-back 128-byte datagrams with random keys
      line_rate_run(none, none, count, 1'b1, pool);
      measure_lanes("workload", slowest);
      $display("FIGURE lane_mpps %0.2f", slowest);
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (slowest < LINE_RATE_MPPS)
        fail($sformatf("slowest lane runs at %0.2f Mpps, under the line rate of %0.2f", slowest,
                       LINE_RATE_MPPS));
    endtask

    // Two keys per lane stay in the lane's cache, so only the first datagrams of a flow, sent
    // before the first answers return, reach the map.
    task automatic check_cached_flows(int lookups_start, int pairs);
      int lookups_end;
      bank_lookups(lookups_end);
      $display("steady flows made %0d map lookups", lookups_end - lookups_start);
      if (lookups_end - lookups_start > 16 * pairs)
        fail($sformatf("steady flows with %0d keys per lane made %0d map lookups", 2, lookups_end - lookups_start));
    endtask

    task automatic test_steady();
      bit [31:0] pool [16];
      bit [31:0] srcs [4];
      bit [31:0] dsts [4];
      bit [31:0] shared_dst = key_in_bank(1);
      real       slowest;
      int        lookups_start;
      int        lookups_end;
      watchdog_cycles = 30000;
      table_add(shared_dst, random_addr6(), 16'd1500);
      foreach (pool[i])
        pool[i] = random_key();

      // Four lanes to one destination
      foreach (srcs[i]) begin
        srcs[i] = random_key();
        dsts[i] = shared_dst;
      end
      bank_lookups(lookups_start);
      line_rate_run(srcs, dsts, 200, 1'b0, pool);
      measure_lanes("one destination", slowest);
      if (slowest < LINE_RATE_MPPS)
        fail($sformatf("steady flows to one destination run at %0.2f Mpps", slowest));
      check_cached_flows(lookups_start, 8);

      // One flow per lane, eight keys of which four fall into bank 1
      foreach (srcs[i]) begin
        srcs[i] = key_in_bank(i == 1 ? 0 : i);
        dsts[i] = key_in_bank(1);
        if (i % 2 == 0)
          table_add(dsts[i], random_addr6(), 16'd1500);
      end
      bank_lookups(lookups_start);
      line_rate_run(srcs, dsts, 200, 1'b0, pool);
      measure_lanes("one bank", slowest);
      if (slowest < LINE_RATE_MPPS)
        fail($sformatf("steady flows with four keys in one bank run at %0.2f Mpps", slowest));
      check_cached_flows(lookups_start, 8);

      // Two flows per lane fill each lane's four cache entries; once they are held, the map
      // sees almost no more requests.
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 40; n++)
          send(lane, build(128, 8'd6, pool[4*lane + 2*(n % 2)], pool[4*lane + 2*(n % 2) + 1]));
      wait_idle();
      bank_lookups(lookups_start);
      for (int lane = 0; lane < 4; lane++)
        for (int n = 0; n < 120; n++)
          send(lane, build(128, 8'd17, pool[4*lane + 2*(n % 2)], pool[4*lane + 2*(n % 2) + 1]));
      wait_idle();
      bank_lookups(lookups_end);
      $display("four keys per lane made %0d map lookups after the warm-up", lookups_end - lookups_start);
      if (lookups_end - lookups_start > 16)
        fail($sformatf("four keys per lane made %0d map lookups after the warm-up", lookups_end - lookups_start));
      cache_neighbours();
      cache_answers_together();
      small_datagram_rate();
      paused_source_latency();
      long_beat_counts();
    endtask

    // LATENCY WITH A PAUSED SOURCE
    // The bound counts from the transfer of the first beat, whatever the source does after it.
    // Each datagram is alone in the block, and its second beat follows the first after a pause
    // of up to 40 cycles, with both keys fresh and then held in the lane's cache.
    task automatic paused_source_latency();
      int pauses[6] = '{0, 2, 4, 8, 16, 40};
      foreach (pauses[i]) begin
        bit [31:0] src = random_key();
        bit [31:0] dst = random_key();
        for (int again = 0; again < 2; again++) begin
          wait_idle();
          wait_cycles(20);
          lanes[0].pause_after_first = pauses[i];
          send(0, build(200, 8'd6, src, dst, 1'b1));
          wait_idle();
        end
      end
      lanes[0].pause_after_first = 0;
    endtask

    // BEAT COUNTS ONE PAST A MULTIPLE OF 256
    // Datagrams of 257 and 513 beats, next to ones of 256 and 258, translated whole at a path
    // MTU of 65,535, cut, and untranslated.
    task automatic long_beat_counts();
      int        totals[4] = '{16384, 16385, 16449, 32769};
      bit [31:0] src = random_key();
      bit [31:0] dst = random_key();
      table_add(dst, random_addr6(), 16'd65535);
      foreach (totals[i]) begin
        send(0, build(totals[i], 8'd6, src, dst, 1'b1));
        send(1, build(totals[i], 8'd17, src, dst, 1'b0));
        send(2, build(totals[i], 8'd6, src, dst, 1'b1, 1'b0, 0, 1));
        wait_idle();
      end
    endtask

    // SMALL DATAGRAMS AT FULL RATE
    // Back-to-back datagrams of one input beat on one lane, with DF set and both keys held in
    // the lane's cache after the warm-up. At one beat per cycle each takes as many cycles as it
    // has output beats. The worst cycles per output beat go to the limits as a figure.
    task automatic small_datagram_rate();
      int        totals [2] = '{40, 64};
      int        out_beats [2] = '{1, 2};
      bit [31:0] src = random_key();
      bit [31:0] dst = random_key();
      real       worst = 0.0;
      for (int size = 0; size < 2; size++) begin
        real per_datagram;
        for (int n = 0; n < 8; n++)
          send(0, build(totals[size], 8'd6, src, dst, 1'b1));
        wait_idle();
        lanes[0].measure = 1'b1;
        lanes[0].gap_percent = 0;
        lanes[0].departures.delete();
        for (int n = 0; n < 200; n++)
          send(0, build(totals[size], 8'd6, src, dst, 1'b1));
        wait_idle();
        per_datagram = 1000.0 / (lane_mpps(0) * period_ns);
        lanes[0].departures.delete();
        lanes[0].measure = 1'b0;
        $display("%0d-byte datagrams: %0.2f cycles each, %0d output beats", totals[size], per_datagram,
                 out_beats[size]);
        if (per_datagram / out_beats[size] > worst)
          worst = per_datagram / out_beats[size];
      end
      $display("FIGURE small_cycles_per_beat %0.2f", worst);
    endtask

    // Exact lookups per bank: with no table write and one datagram per lane in flight, a key
    // goes to the map exactly when it is not among the lane's last four answers.
    task automatic bank_lookup_counts(output int counts [4]);
      bit [31:0] value;
      for (int bank = 0; bank < 4; bank++) begin
        reg_read(12'h200 + 8*bank, value);
        counts[bank] = value;
      end
    endtask

    task automatic send_pair(int lane, bit [31:0] src, bit [31:0] dst, bit lookup, ref int expected [4]);
      send(lane, build(40, lane % 2 ? 8'd17 : 8'd6, src, dst));
      if (lookup) begin
        expected[bank_of(src)]++;
        expected[bank_of(dst)]++;
      end
    endtask

    // Each round replaces the four held keys of every lane by keys that differ from them in one
    // bit, two at a time, and then sends the new keys again, which must come from the cache. Two
    // passes over the 32 bits set and clear every bit of every entry's compare. Lanes take turns,
    // so each lane's answers arrive on their own.
    task automatic cache_neighbours();
      bit [31:0] held [4][4];
      int        counts_start [4];
      int        counts_end [4];
      int        expected [4] = '{0, 0, 0, 0};
      for (int lane = 0; lane < 4; lane++)
        foreach (held[lane][k])
          held[lane][k] = random_key();
      bank_lookup_counts(counts_start);
      for (int round = -1; round < 64; round++) begin
        bit [31:0] fresh [4][4] = held;
        if (round >= 0)
          for (int lane = 0; lane < 4; lane++)
            foreach (fresh[lane][k])
              fresh[lane][k] ^= 32'h1 << (round % 32);
        for (int step = 0; step < 2; step++)
          for (int lane = 0; lane < 4; lane++) begin
            send_pair(lane, fresh[lane][2*step], fresh[lane][2*step + 1], 1'b1, expected);
            wait_idle();
          end
        // Odd rounds add a third check, so the new keys reach every response register
        for (int step = 0; step < 2 + (round & 1); step++) begin
          for (int lane = 0; lane < 4; lane++)
            send_pair(lane, fresh[lane][step % 2], fresh[lane][3 - step % 2], 1'b0, expected);
          wait_idle();
        end
        held = fresh;
      end
      bank_lookup_counts(counts_end);
      for (int bank = 0; bank < 4; bank++)
        if (counts_end[bank] - counts_start[bank] != expected[bank])
          fail($sformatf("bank %0d served %0d lookups for single-bit neighbour keys, expected exactly %0d",
                         bank, counts_end[bank] - counts_start[bank], expected[bank]));
    endtask

    // Every lane sends one datagram at once, all source keys in bank 0 and the destination keys in
    // other banks, so the source answers queue behind each other and a lane's two answers can
    // arrive in the same cycle. Both answers are kept, and the same datagrams sent again need no
    // lookup.
    task automatic cache_answers_together();
      int counts_start [4];
      int counts_end [4];
      int expected [4] = '{0, 0, 0, 0};
      bank_lookup_counts(counts_start);
      for (int round = 0; round < 8; round++) begin
        bit [31:0] src [4];
        bit [31:0] dst [4];
        for (int lane = 0; lane < 4; lane++) begin
          src[lane] = key_in_bank(0);
          dst[lane] = key_in_bank(1 + (lane + round) % 3);
          send_pair(lane, src[lane], dst[lane], 1'b1, expected);
        end
        wait_idle();
        for (int lane = 0; lane < 4; lane++)
          send_pair(lane, src[lane], dst[lane], 1'b0, expected);
        wait_idle();
      end
      bank_lookup_counts(counts_end);
      for (int bank = 0; bank < 4; bank++)
        if (counts_end[bank] - counts_start[bank] != expected[bank])
          fail($sformatf("bank %0d served %0d lookups for datagrams sent on all lanes at once and then again, expected exactly %0d",
                         bank, counts_end[bank] - counts_start[bank], expected[bank]));
    endtask

    // MIXED
    task automatic test_mixed();
      bit [31:0] pool [8];
      int        pool_mtu [8];
      watchdog_cycles = 60000;
      foreach (pool[i]) begin
        pool[i] = key_in_bank(i % 4);
        pool_mtu[i] = $urandom_range(1500, 200);
        table_add(pool[i], random_addr6(), 16'(pool_mtu[i]));
      end
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].gap_percent = $urandom_range(30);
        lanes[lane].ready_percent = $urandom_range(100, 40);
        for (int n = 0; n < 30; n++) begin
          datagram dgram = random_datagram(pool[$urandom_range(7)], $urandom_range(1) ? pool[$urandom_range(7)] :
                                        random_key(), 20, 1600);
          if (n % 3 == 0) begin
            int near = pool_mtu[$urandom_range(7)] - 30 + $urandom_range(12);
            dgram = build(near < 20 ? 20 : near, 8'd6, pool[$urandom_range(7)], pool[$urandom_range(7)],
                          $urandom_range(1), $urandom_range(1));
          end
          case ($urandom_range(11))
            0: dgram.data[9] = 8'd1;
            1: dgram.data[8] = 8'($urandom_range(1));
            2: set_received(dgram, dgram.received() + $urandom_range(70, 1) - (dgram.received() > 40 ? 35 : 0));
            3: dgram.keep[$urandom_range(dgram.received() - 1, 20 < dgram.received() ? 20 : 0)] = 1'b0;
            4: dgram.data[0] = 8'h46;
            default: ;
          endcase
          set_header_checksum(dgram);
          send(lane, dgram);
        end
      end
      for (int round = 0; round < 5; round++) begin
        wait_cycles($urandom_range(600, 100));
        table_add(pool[$urandom_range(7)], random_addr6(), 16'($urandom_range(1500, 40)));
      end
      wait_idle();
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane].gap_percent = 0;
        lanes[lane].ready_percent = 100;
      end
      check_counters();
    endtask

    task automatic run();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = new();
      clear_model();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("revision=%s", revision));
      void'($urandom(seed));
      if (revision == "B0")
        b0 = 1'b1;
      else if (revision != "A0")
        fail($sformatf("unknown revision %s", revision));
      running = 1'b1;
      $display("test %s, seed %0d, revision %s, core_clk period %0.4f ns", test_name, seed, revision,
               period_ns);
      initial_reset();
      case (test_name)
        "rfc7915":     test_rfc7915();
        "cuts":        test_cuts();
        "exceptions":  test_exceptions();
        "map":         test_map();
        "apb":         test_apb();
        "backpressure": test_backpressure();
        "reset_core":  test_reset_core();
        "reset_apb":   test_reset_apb();
        "reset_min":   test_reset_min();
        "workload":    test_workload();
        "steady":      test_steady();
        "mixed":       test_mixed();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      wait_idle();
      $display("%0d cycles, %0d datagrams accepted, %0d uncontended, worst latency %0d cycles", cycle,
               lanes[0].accepted_datagrams + lanes[1].accepted_datagrams + lanes[2].accepted_datagrams +
               lanes[3].accepted_datagrams, uncontended_count, worst_latency);
      if (errors != 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
