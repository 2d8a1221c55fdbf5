package kv_ref_pkg;

  localparam int TILE_BURSTS = 132;
  localparam int TOKEN_BURSTS = 5;

  // bf16 arithmetic

  function automatic logic [15:0] bf16_round(input logic negative, input logic [127:0] magnitude, input int lsb_exp);
    int msb;
    int exponent;
    int shift;
    logic [127:0] keep;
    logic [127:0] rest;
    logic [127:0] half;
    if (magnitude == '0) return 16'h0000;
    msb = 127;
    while (!magnitude[msb]) msb--;
    exponent = msb + lsb_exp;
    if (msb > 7) begin
      shift = msb - 7;
      keep = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && keep[0])) keep = keep + 128'd1;
      if (keep == 128'd256) begin
        keep = 128'd128;
        exponent++;
      end
    end else begin
      keep = magnitude << (7 - msb);
    end
    if (exponent < -126) return 16'h0000;
    if (exponent > 127) return {negative, 15'h7F7F};
    return {negative, 8'(exponent + 127), keep[6:0]};
  endfunction

  // Both products are exact (16-bit significands). When their exponents are more than
  // 100 apart the smaller one is replaced by a unit at that distance, which keeps the
  // sticky information and so the single rounding of the exact sum.
  function automatic logic [15:0] bf16_dot(input logic [15:0] a, input logic [15:0] b,
                                           input logic [15:0] c, input logic [15:0] d,
                                           input logic subtract);
    logic zero [2];
    logic negative [2];
    logic [15:0] significand [2];
    int exponent [2];
    logic signed [129:0] high;
    logic signed [129:0] low;
    logic signed [129:0] sum;
    logic sum_negative;
    logic [129:0] magnitude;
    int lsb;
    int distance;
    int first;

    zero[0] = (a[14:7] == 0) || (b[14:7] == 0);
    negative[0] = a[15] ^ b[15];
    significand[0] = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent[0] = int'(a[14:7]) + int'(b[14:7]) - 268;
    zero[1] = (c[14:7] == 0) || (d[14:7] == 0);
    negative[1] = c[15] ^ d[15] ^ subtract;
    significand[1] = 16'({1'b1, c[6:0]}) * 16'({1'b1, d[6:0]});
    exponent[1] = int'(c[14:7]) + int'(d[14:7]) - 268;

    if (zero[0] && zero[1]) return 16'h0000;
    if (zero[0] || zero[1]) begin
      first = zero[0] ? 1 : 0;
      return bf16_round(negative[first], 128'(significand[first]), exponent[first]);
    end

    first = (exponent[0] >= exponent[1]) ? 0 : 1;
    distance = exponent[first] - exponent[1 - first];
    if (distance > 100) begin
      high = 130'(significand[first]) <<< 100;
      low = 130'sd1;
      lsb = exponent[first] - 100;
    end else begin
      high = 130'(significand[first]) <<< distance;
      low = 130'(significand[1 - first]);
      lsb = exponent[1 - first];
    end
    if (negative[first]) high = -high;
    if (negative[1 - first]) low = -low;
    sum = high + low;
    sum_negative = sum < 0;
    magnitude = sum_negative ? -sum : sum;
    return bf16_round(sum_negative, magnitude[127:0], lsb);
  endfunction

  function automatic logic [127:0] rotate_beat(input logic [127:0] data, input logic [127:0] rope);
    logic [127:0] result;
    for (int i = 0; i < 4; i++) begin
      logic [15:0] x;
      logic [15:0] y;
      logic [15:0] cosine;
      logic [15:0] sine;
      x = data[32*i +: 16];
      y = data[32*i+16 +: 16];
      cosine = rope[32*i +: 16];
      sine = rope[32*i+16 +: 16];
      result[32*i +: 16] = bf16_dot(x, cosine, y, sine, 1'b1);
      result[32*i+16 +: 16] = bf16_dot(x, sine, y, cosine, 1'b0);
    end
    return result;
  endfunction

  // e4m3 quantization

  function automatic logic [7:0] e4m3(input logic [15:0] x, input int scale);
    int biased;
    int k;
    int significand;
    int keep;
    int rest;
    int half;
    int shift;
    int code;
    int field;
    biased = int'(x[14:7]);
    if (biased == 0) return 8'h00;
    k = biased - scale;
    significand = 128 + int'(x[6:0]);
    if (k >= -6) begin
      keep = significand >> 4;
      rest = significand & 15;
      field = k + 7;
      if (rest > 8 || (rest == 8 && keep[0])) keep++;
      if (keep == 16) begin
        keep = 8;
        field++;
      end
      code = (field > 15) ? 126 : field * 8 + keep - 8;
      if (code > 126) code = 126;
    end else begin
      shift = -(k + 2);
      if (shift > 20) begin
        code = 0;
      end else begin
        keep = significand >> shift;
        rest = significand & ((1 << shift) - 1);
        half = 1 << (shift - 1);
        if (rest > half || (rest == half && keep[0])) keep++;
        code = keep;
      end
    end
    return {x[15], 7'(code)};
  endfunction

  // block = 32 bf16 values, beat w element e at [16*(8w+e) +: 16]; codes likewise in bytes
  function automatic void quantize_block(input logic [511:0] block, output logic [255:0] codes, output logic [7:0] scale);
    int largest;
    int value;
    largest = 0;
    for (int j = 0; j < 32; j++) begin
      value = int'(block[16*j+7 +: 8]);
      if (value > largest) largest = value;
    end
    value = (largest >= 8) ? largest - 8 : 0;
    scale = 8'(value);
    for (int j = 0; j < 32; j++) codes[8*j +: 8] = e4m3(block[16*j +: 16], value);
  endfunction

  // stimulus

  class kv_token;
    bit chunk;
    bit last;
    bit layout;
    bit dropped;
    int first_accept;
    int last_accept;
    int kpage;
    int kslot;
    int vpage;
    int vslot;
    logic [127:0] data [32];
    logic [127:0] rope [32];

    function new();
      dropped = 0;
      first_accept = -1;
      last_accept = -1;
    endfunction

    function logic [39:0] header(int beat);
      logic [39:0] value;
      value = '0;
      value[23:0] = (beat < 16) ? kpage[23:0] : vpage[23:0];
      value[28:24] = (beat < 16) ? kslot[4:0] : vslot[4:0];
      value[33:29] = beat[4:0];
      value[34] = last;
      value[35] = layout;
      return value;
    endfunction

    function void fill(int low_exponent, int high_exponent);
      for (int b = 0; b < 32; b++) begin
        data[b] = random_beat(low_exponent, high_exponent);
        rope[b] = random_rope();
      end
    endfunction

    // Each block gets one kind of content: zeros, values below 2^-119, values near the top
    // of the range, the full range, small products, pairs that cancel, values with few
    // significant bits, whose sums often fall exactly between two results, or values at the
    // top of the range with cos and sin near 1, whose rotation often saturates.
    function void fill_special();
      int kind;
      for (int block = 0; block < 8; block++) begin
        kind = $urandom % 9;
        for (int b = 4 * block; b < 4 * block + 4; b++) begin
          case (kind)
            0: data[b] = '0;
            1: data[b] = random_beat(1, 7);
            2: data[b] = random_beat(240, 254);
            3: data[b] = random_beat(1, 254);
            4: begin
              data[b] = random_beat(1, 40);
              rope[b] = random_beat(100, 126);
            end
            6, 7: begin
              data[b] = coarse_beat(122, 130);
              rope[b] = coarse_beat(120, 127);
            end
            8: begin
              data[b] = random_beat(253, 254);
              for (int i = 0; i < 8; i++) rope[b][16*i +: 16] = {1'($urandom), 8'd126, 2'b11, 5'($urandom)};
            end
            default: begin
              for (int i = 0; i < 4; i++) begin
                data[b][32*i+16 +: 16] = data[b][32*i +: 16];
                rope[b][32*i+16 +: 16] = rope[b][32*i +: 16];
              end
            end
          endcase
          if (kind <= 2 && $urandom % 2 == 0) begin
            for (int i = 0; i < 4; i++) rope[b][32*i +: 32] = {16'h0000, 16'h3F80};
          end
        end
      end
    endfunction

    // In each rotation below ({x, y, cos, sin}) one result lies within 1/500 of a BF16 unit of
    // a rounding tie, so only the lowest bits of the smaller product decide it, and the two
    // candidates quantize to different E4M3 codes. Every pair of a K block gets the same
    // operands, starting from case number first.
    function void fill_near_ties(int first);
      logic [63:0] cases [6];
      logic [63:0] operands;
      cases = '{64'hBC81_BD42_BCD5_BB61, 64'hBF21_C25A_3D00_3F32, 64'h3FA1_3D51_BB42_3B53,
                64'hBC0F_BEEB_3D7F_BC8B, 64'hC2F7_BDBB_3C8B_3FE3, 64'hC326_42D5_3AFD_3B88};
      for (int b = 0; b < 16; b++) begin
        operands = cases[(first + b / 4) % 6];
        for (int i = 0; i < 4; i++) begin
          data[b][32*i +: 32] = {operands[47:32], operands[63:48]};
          rope[b][32*i +: 32] = {operands[15:0], operands[31:16]};
        end
      end
    endfunction

    static function logic [127:0] coarse_beat(int low_exponent, int high_exponent);
      logic [127:0] beat;
      logic [6:0] mantissas [16];
      mantissas = '{7'h00, 7'h40, 7'h20, 7'h10, 7'h08, 7'h04, 7'h02, 7'h01,
                    7'h60, 7'h30, 7'h18, 7'h0C, 7'h06, 7'h03, 7'h50, 7'h7F};
      for (int e = 0; e < 8; e++) begin
        beat[16*e+15] = 1'($urandom);
        beat[16*e+7 +: 8] = 8'(low_exponent + int'($urandom % (high_exponent - low_exponent + 1)));
        beat[16*e +: 7] = mantissas[$urandom % 16];
      end
      return beat;
    endfunction

    static function logic [15:0] random_bf16(int low_exponent, int high_exponent);
      logic [15:0] value;
      value[15] = 1'($urandom);
      value[14:7] = 8'(low_exponent + int'($urandom % (high_exponent - low_exponent + 1)));
      value[6:0] = 7'($urandom);
      return value;
    endfunction

    // mostly normal values, with zeros and subnormals now and then
    static function logic [127:0] random_beat(int low_exponent, int high_exponent);
      logic [127:0] beat;
      int pick;
      for (int e = 0; e < 8; e++) begin
        pick = $urandom % 64;
        if (pick == 0) beat[16*e +: 16] = {1'($urandom), 15'h0000};
        else if (pick == 1) beat[16*e +: 16] = {1'($urandom), 8'h00, 7'($urandom)};
        else beat[16*e +: 16] = random_bf16(low_exponent, high_exponent);
      end
      return beat;
    endfunction

    static function logic [127:0] random_rope();
      logic [127:0] value;
      for (int i = 0; i < 8; i++) begin
        if ($urandom % 32 == 0) value[16*i +: 16] = 16'h3F80;
        else value[16*i +: 16] = random_bf16(110, 126);
      end
      return value;
    endfunction
  endclass

  // expected writes

  typedef struct {
    logic [255:0] data;
    int page;
    int slice;
    bit scale;
  } burst_t;

  class kv_ref_model;
    // per address, in write order
    burst_t expected [int][$];
    logic [255:0] final_image [int];
    int pending_bursts;
    int slice_pending [8];

    // per page, for acks and gathers
    int owed [int];
    int unwritten [int];
    int acked [int];
    int waiting [int];

    int scale_base;

    // per slice admission state
    int allowance [8];
    bit tile_valid [8];
    bit tile_open [8];
    bit tile_armed [8];
    int tile_page [8];
    int tile_fill [8];
    logic [63:0] tile_word [8][32][16];
    logic [31:0] tile_scale [8][32];
    kv_token parked [8][$];

    function new();
      scale_base = 0;
      clear();
    endfunction

    function void clear();
      expected.delete();
      unwritten.delete();
      pending_bursts = 0;
      owed.delete();
      acked.delete();
      waiting.delete();
      for (int s = 0; s < 8; s++) begin
        slice_pending[s] = 0;
        allowance[s] = 0;
        tile_valid[s] = 0;
        tile_open[s] = 0;
        tile_armed[s] = 0;
        tile_page[s] = -1;
        tile_fill[s] = 0;
        for (int t = 0; t < 32; t++) begin
          tile_scale[s][t] = '0;
          for (int j = 0; j < 16; j++) tile_word[s][t][j] = '0;
        end
        parked[s].delete();
      end
    endfunction

    // Pages whose writes were still pending lose their defined content.
    function void core_reset();
      foreach (expected[address]) if (expected[address].size() != 0) final_image.delete(address);
      clear();
    endfunction

    function void expect_burst(int address, logic [255:0] data, int page, int slice, bit scale);
      burst_t burst;
      burst.data = data;
      burst.page = page;
      burst.slice = slice;
      burst.scale = scale;
      if (!unwritten.exists(page)) unwritten[page] = 0;
      unwritten[page]++;
      expected[address].push_back(burst);
      final_image[address] = data;
      pending_bursts++;
      slice_pending[slice]++;
    endfunction

    function int scale_address(int page, int offset);
      return (scale_base + 32 * page + offset) & 32'h7FFF_FFFF;
    endfunction

    function void add_owed(int page, int count);
      if (!owed.exists(page)) owed[page] = 0;
      owed[page] += count;
    endfunction

    // token-major half: 4 data bursts, then the scale burst
    function void token_major(int slice, kv_token token, bit key);
      logic [511:0] block;
      logic [255:0] codes;
      logic [7:0] scale;
      logic [255:0] scale_burst;
      int page;
      int slot;
      page = key ? token.kpage : token.vpage;
      slot = key ? token.kslot : token.vslot;
      scale_burst = '0;
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          int beat;
          beat = (key ? 0 : 16) + 4 * b + w;
          block[128*w +: 128] = key ? rotate_beat(token.data[beat], token.rope[beat]) : token.data[beat];
        end
        quantize_block(block, codes, scale);
        scale_burst[8*b +: 8] = scale;
        expect_burst((page << 7) + 4 * slot + b, codes, page, slice, 0);
      end
      expect_burst(scale_address(page, slot), scale_burst, page, slice, 1);
    endfunction

    function void tile_write(int slice, kv_token token);
      logic [511:0] block;
      logic [255:0] codes;
      logic [7:0] scale;
      int slot;
      slot = tile_fill[slice];
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) block[128*w +: 128] = rotate_beat(token.data[4*b+w], token.rope[4*b+w]);
        quantize_block(block, codes, scale);
        for (int w = 0; w < 4; w++) tile_word[slice][slot][4*b+w] = codes[64*w +: 64];
        tile_scale[slice][slot][8*b +: 8] = scale;
      end
      tile_fill[slice]++;
    endfunction

    function void tile_flush(int slice, bit keep);
      logic [255:0] burst;
      int page;
      int count;
      page = tile_page[slice];
      count = tile_fill[slice];
      for (int c = 0; c < 128; c++) begin
        burst = '0;
        for (int t = 0; t < count; t++) burst[8*t +: 8] = tile_word[slice][t][c >> 3][8*(c & 7) +: 8];
        expect_burst((page << 7) + c, burst, page, slice, 0);
      end
      for (int k = 0; k < 4; k++) begin
        burst = '0;
        for (int u = 0; u < 8; u++) if (8 * k + u < count) burst[32*u +: 32] = tile_scale[slice][8*k+u];
        expect_burst(scale_address(page, k), burst, page, slice, 1);
      end
      tile_armed[slice] = 0;
      tile_open[slice] = keep;
      tile_valid[slice] = keep;
    endfunction

    function bit filling(int slice);
      return tile_valid[slice] && !tile_open[slice];
    endfunction

    // Returns the count added to the K page at beat 0, or -1 for a dropped token.
    function int admit(int slice, kv_token token);
      int increment;
      bit reached_zero;
      bit joined;
      increment = 0;
      joined = 0;

      if (token.chunk && !token.layout) begin
        if (filling(slice) && tile_page[slice] == token.kpage && tile_fill[slice] == token.kslot) begin
          joined = 1;
        end else if (tile_valid[slice] && tile_open[slice] && tile_page[slice] == token.kpage && tile_fill[slice] == token.kslot) begin
          tile_open[slice] = 0;
          tile_armed[slice] = 1;
          increment = TILE_BURSTS;
          joined = 1;
        end else if (token.kslot == 0) begin
          if (filling(slice)) tile_flush(slice, 0);
          tile_valid[slice] = 1;
          tile_open[slice] = 0;
          tile_armed[slice] = 1;
          tile_page[slice] = token.kpage;
          tile_fill[slice] = 0;
          increment = TILE_BURSTS;
          joined = 1;
        end else begin
          token.dropped = 1;
          return -1;
        end
      end

      // a token that leaves no allowance, an append started at zero included, flushes a filling tile
      reached_zero = allowance[slice] <= 1;
      if (allowance[slice] > 0) allowance[slice]--;

      if (joined) begin
        tile_write(slice, token);
        if (tile_fill[slice] == 32) tile_flush(slice, 0);
        else if (token.last || reached_zero) tile_flush(slice, 1);
      end else begin
        token_major(slice, token, 1);
        increment = TOKEN_BURSTS;
        if (reached_zero && filling(slice)) tile_flush(slice, 1);
      end
      token_major(slice, token, 0);
      return increment;
    endfunction

    // A chunk token that finds no allowance waits in the skid buffer, where gathers see it.
    function int offer(int slice, kv_token token);
      int increment;
      if (token.chunk && (allowance[slice] == 0 || parked[slice].size() != 0)) begin
        parked[slice].push_back(token);
        if (!waiting.exists(token.kpage)) waiting[token.kpage] = 0;
        waiting[token.kpage]++;
        return 0;
      end
      increment = admit(slice, token);
      if (increment > 0) add_owed(token.kpage, increment);
      return increment;
    endfunction

    function void step(int slice, int budget);
      kv_token token;
      int increment;
      allowance[slice] = budget;
      while (parked[slice].size() != 0 && allowance[slice] > 0) begin
        token = parked[slice].pop_front();
        waiting[token.kpage]--;
        increment = admit(slice, token);
        if (increment > 0) add_owed(token.kpage, increment);
      end
    endfunction

    function int outstanding(int page);
      int value;
      value = 0;
      if (owed.exists(page)) value += owed[page];
      if (acked.exists(page)) value -= acked[page];
      if (waiting.exists(page)) value += waiting[page];
      return value;
    endfunction
  endclass

endpackage
