package siit_model_pkg;

  // The bench sets this from +revision before any traffic, so one build checks both steppings.
  bit b0 = 1'b0;  // stepping B0: RFC 8021 fragment header rule and path MTU floor

  // TYPES
  typedef struct packed {
    bit         valid;
    bit [31:0]  key;
    bit [127:0] addr;
    bit [15:0]  mtu;
  } entry_t;

  typedef struct packed {
    bit [95:0] prefix;
    bit [15:0] mtu;
  } config_t;

  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  keep;
    bit [63:0]  care;  // bytes whose content is defined by the input
    bit         last;
    bit         exc_valid;
    bit [3:0]   exc_code;
  } beat_t;

  localparam config_t RESET_CONFIG = '{prefix: 96'h0064FF9B_00000000_00000000, mtu: 16'd1280};

  // HASH
  function automatic bit [9:0] row_of(bit [31:0] key);
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ {8'b0, key[31:30]};
  endfunction

  function automatic bit [1:0] bank_of(bit [31:0] key);
    bit [9:0] row = row_of(key);
    return row[1:0];
  endfunction

  // ONE'S COMPLEMENT ARITHMETIC
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  function automatic bit [15:0] ones_sum128(bit [127:0] value);
    bit [15:0] sum = 16'h0000;
    for (int i = 0; i < 8; i++)
      sum = ones_add(sum, value[16*i +: 16]);
    return sum;
  endfunction

  // DATAGRAM
  // Bytes are held by position in whole 64-byte beats, each with its tkeep bit.
  class datagram;
    byte unsigned data[$];
    bit           keep[$];

    function int beats();
      return data.size() / 64;
    endfunction

    function bit [15:0] word16(int at);
      return {data[at], data[at+1]};
    endfunction

    function bit [31:0] word32(int at);
      return {data[at], data[at+1], data[at+2], data[at+3]};
    endfunction

    function bit [31:0] src_key();
      return word32(12);
    endfunction

    function bit [31:0] dst_key();
      return word32(16);
    endfunction

    function bit [511:0] beat_data(int index);
      bit [511:0] value;
      for (int i = 0; i < 64; i++)
        value[8*i +: 8] = data[64*index + i];
      return value;
    endfunction

    function bit [63:0] beat_keep(int index);
      bit [63:0] value;
      for (int i = 0; i < 64; i++)
        value[i] = keep[64*index + i];
      return value;
    endfunction

    // Received length: whole beats before the last, plus the last beat up to its highest kept byte.
    function int received();
      int top = -1;
      int base = 64 * (beats() - 1);
      for (int i = 0; i < 64; i++)
        if (keep[base + i])
          top = i;
      return base + top + 1;
    endfunction

    function datagram copy();
      datagram other = new();
      other.data = data;
      other.keep = keep;
      return other;
    endfunction
  endclass

  // EXPECTED OUTPUT
  class result;
    beat_t     beats[$];
    int        packets;
    bit        cut;
    bit        lookups;     // the datagram needs its two map answers
    int        exc_beats;
    int        first_code;
    int        last_code;
    bit [15:0] mtu;
  endclass

  function automatic void add_packet(result outcome, byte unsigned bytes[$], bit care[$]);
    int count = (bytes.size() + 63) / 64;
    for (int b = 0; b < count; b++) begin
      beat_t beat = '0;
      for (int i = 0; i < 64; i++) begin
        int at = 64*b + i;
        if (at < bytes.size()) begin
          beat.data[8*i +: 8] = bytes[at];
          beat.keep[i] = 1'b1;
          beat.care[i] = care[at];
        end
      end
      beat.last = (b == count - 1);
      outcome.beats.push_back(beat);
    end
    outcome.packets++;
  endfunction

  function automatic void ipv6_header(ref byte unsigned bytes[$], input bit [7:0] tos,
                                      input bit [15:0] payload_length, input bit [7:0] next_header,
                                      input bit [7:0] hop_limit, input bit [127:0] src6,
                                      input bit [127:0] dst6);
    bytes.push_back({4'h6, tos[7:4]});
    bytes.push_back({tos[3:0], 4'h0});
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    bytes.push_back(payload_length[15:8]);
    bytes.push_back(payload_length[7:0]);
    bytes.push_back(next_header);
    bytes.push_back(hop_limit);
    for (int i = 15; i >= 0; i--)
      bytes.push_back(src6[8*i +: 8]);
    for (int i = 15; i >= 0; i--)
      bytes.push_back(dst6[8*i +: 8]);
  endfunction

  function automatic void fragment_header(ref byte unsigned bytes[$], input bit [7:0] protocol,
                                          input bit [12:0] offset, input bit more,
                                          input bit [15:0] id);
    bytes.push_back(protocol);
    bytes.push_back(8'h00);
    bytes.push_back({offset[12:5]});
    bytes.push_back({offset[4:0], 2'b00, more});
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    bytes.push_back(id[15:8]);
    bytes.push_back(id[7:0]);
  endfunction

  // TRANSLATION
  // src and dst are the table entries read for the two keys; an entry hits when it is valid and
  // holds the key.
  function automatic result translate(datagram dgram, entry_t src, entry_t dst, config_t cfg);
    result       outcome = new();
    int          count = dgram.beats();
    int          received = dgram.received();
    int          last_base = 64 * (count - 1);
    bit          keep_fault;
    bit          length_fault;
    bit [3:0]    version;
    bit [3:0]    ihl;
    bit [7:0]    tos;
    int          total;
    bit [15:0]   id;
    bit          df;
    bit          mf;
    bit [12:0]   offset;
    bit          frag_in;
    bit [7:0]    ttl;
    bit [7:0]    protocol;
    bit [31:0]   src4;
    bit [31:0]   dst4;
    bit [15:0]   header_sum;
    bit          src_hit;
    bit          dst_hit;
    bit [127:0]  src6;
    bit [127:0]  dst6;
    int          mtu;
    bit          over20;
    bit          over28;
    bit          cut;
    bit          flag;
    int          code;
    byte unsigned payload[$];
    bit          payload_care[$];

    // Faults seen at tlast
    keep_fault = (received == last_base);
    for (int i = 0; i < received; i++)
      if (!dgram.keep[i])
        keep_fault = 1'b1;

    // Header fields
    version  = dgram.data[0][7:4];
    ihl      = dgram.data[0][3:0];
    tos      = dgram.data[1];
    total    = dgram.word16(2);
    id       = dgram.word16(4);
    df       = dgram.data[6][6];
    mf       = dgram.data[6][5];
    offset   = {dgram.data[6][4:0], dgram.data[7]};
    frag_in  = mf || (offset != 0);
    ttl      = dgram.data[8];
    protocol = dgram.data[9];
    src4     = dgram.src_key();
    dst4     = dgram.dst_key();
    header_sum = 16'h0000;
    for (int i = 0; i < 10; i++)
      header_sum = ones_add(header_sum, dgram.word16(2*i));

    length_fault = (received != total);
    outcome.last_code = keep_fault ? 11 : length_fault ? 10 : 0;

    // Addresses and path MTU
    src_hit = src.valid && (src.key == src4);
    dst_hit = dst.valid && (dst.key == dst4);
    src6 = src_hit ? src.addr : {cfg.prefix, src4};
    dst6 = dst_hit ? dst.addr : {cfg.prefix, dst4};
    mtu = dst_hit ? int'(dst.mtu) : int'(cfg.mtu);
    if (b0 && dst_hit && mtu < 1280)
      mtu = 1280;
    outcome.mtu = mtu[15:0];

    // First-beat codes, lowest first
    code = 0;
    if (version != 4)
      code = 1;
    else if (ihl != 5)
      code = 2;
    else if (total < 20 || received < 20)
      code = 3;
    else if (header_sum != 16'hFFFF)
      code = 4;
    else if (ttl <= 1)
      code = 5;
    else if (protocol == 1)
      code = 6;
    else if (protocol == 17 && dgram.word16(26) == 16'h0000 && offset == 0)
      code = 7;
    outcome.lookups = (code == 0);

    over20 = (total + 20 > mtu);
    over28 = (total + 28 > mtu);
    if (b0) begin
      cut  = !df && (frag_in ? over28 : over20);
      flag = frag_in || cut;
    end else begin
      cut  = !df && over28;
      flag = !df || frag_in;
    end
    if (code == 0) begin
      if (df && (frag_in ? over28 : over20))
        code = 8;
      else if (cut && mtu < 56)
        code = 9;
    end
    outcome.first_code = code;

    // Untranslated datagram: same beats, tkeep up to R
    if (code != 0) begin
      for (int b = 0; b < count; b++) begin
        beat_t beat = '0;
        beat.data = dgram.beat_data(b);
        for (int i = 0; i < 64; i++) begin
          beat.keep[i] = (64*b + i < received);
          beat.care[i] = beat.keep[i] && dgram.keep[64*b + i];
        end
        beat.last = (b == count - 1);
        if (b == 0) begin
          beat.exc_valid = 1'b1;
          beat.exc_code = code[3:0];
        end else if (beat.last && outcome.last_code != 0) begin
          beat.exc_valid = 1'b1;
          beat.exc_code = outcome.last_code[3:0];
        end
        outcome.beats.push_back(beat);
      end
      outcome.packets = 1;
      outcome.exc_beats = (count > 1 && outcome.last_code != 0) ? 2 : 1;
      return outcome;
    end

    // Payload with the folded transport checksum
    payload = dgram.data;
    payload_care = dgram.keep;
    if (offset == 0 && ((protocol == 6 && total >= 38) || (protocol == 17 && total >= 28))) begin
      int        at = (protocol == 6) ? 36 : 26;
      bit [15:0] old_sum = dgram.word16(at);
      bit [15:0] sum4 = ones_add(src4[31:16], ones_add(src4[15:0], ones_add(dst4[31:16], dst4[15:0])));
      bit [15:0] sum6 = ones_add(ones_sum128(src6), ones_sum128(dst6));
      bit [15:0] folded = ~ones_add(ones_add(~old_sum, ~sum4), sum6);
      bit        defined = dgram.keep[at] && dgram.keep[at+1];
      if (protocol == 17 && folded == 16'h0000)
        folded = 16'hFFFF;
      payload[at] = folded[15:8];
      payload[at+1] = folded[7:0];
      payload_care[at] = defined;
      payload_care[at+1] = defined;
    end

    // Output packets
    outcome.cut = cut;
    if (!cut) begin
      byte unsigned bytes[$];
      bit           care[$];
      ipv6_header(bytes, tos, 16'(total - 20 + (flag ? 8 : 0)), flag ? 8'd44 : protocol, ttl - 8'd1,
                  src6, dst6);
      if (flag)
        fragment_header(bytes, protocol, offset, mf, id);
      for (int i = 0; i < bytes.size(); i++)
        care.push_back(1'b1);
      for (int i = 20; i < received; i++) begin
        bytes.push_back(payload[i]);
        care.push_back(payload_care[i]);
      end
      add_packet(outcome, bytes, care);
    end else begin
      int size = ((mtu - 48) / 8) * 8;
      int fragments = (total - 20 + size - 1) / size;
      for (int k = 0; k < fragments; k++) begin
        byte unsigned bytes[$];
        bit           care[$];
        int           start = 20 + k*size;
        bit           last = (k == fragments - 1);
        int           stop = last ? received : ((start + size < received) ? start + size : received);
        int           nominal = last ? total - 20 - k*size : size;
        if (k > 0 && start >= received)
          break;
        ipv6_header(bytes, tos, 16'(nominal + 8), 8'd44, ttl - 8'd1, src6, dst6);
        fragment_header(bytes, protocol, 13'(offset + k*size/8), !last || mf, id);
        for (int i = 0; i < bytes.size(); i++)
          care.push_back(1'b1);
        for (int i = start; i < stop; i++) begin
          bytes.push_back(payload[i]);
          care.push_back(payload_care[i]);
        end
        add_packet(outcome, bytes, care);
      end
    end

    // Last-beat code on the last beat of the last packet
    if (outcome.last_code != 0) begin
      beat_t beat = outcome.beats.pop_back();
      beat.exc_valid = 1'b1;
      beat.exc_code = outcome.last_code[3:0];
      outcome.beats.push_back(beat);
      outcome.exc_beats = 1;
    end
    return outcome;
  endfunction

endpackage
