// Gear rolling hash
module ldm_gear_hash
  import ldm_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                ing_valid,
  input  logic [127:0]        ing_data,
  input  logic [4:0]          ing_count,
  input  logic [1:0]          ing_kind,
  input  logic                ing_first,
  input  logic                ing_last,
  input  logic [POS_W-1:0]    ing_pos,
  input  logic [BEAT_W-1:0]   ing_beat,
  input  logic [3:0]          cfg_rate_log,

  output logic                hsh_valid,
  output logic [16*32-1:0]    hsh_hash,
  output logic [15:0]         hsh_sample,
  output logic [1:0]          hsh_kind,
  output logic                hsh_first,
  output logic                hsh_last,
  output logic [POS_W-1:0]    hsh_pos,
  output logic [4:0]          hsh_count,
  output logic [BEAT_W-1:0]   hsh_beat,
  output logic                hsh_idle
);

  localparam int BYTES = 16;

  typedef logic [31:0] word_t;

  // Beats start on a 16-byte boundary of the job, so the low 4 bits of pos are not carried.
  typedef struct packed {
    logic [1:0]        kind;
    logic              first;
    logic              last;
    logic [POS_W-1:4]  pos;
    logic [4:0]        count;
    logic [BEAT_W-1:0] beat;
  } info_t;

  function automatic logic [255:0][31:0] gear_table();
    for (int i = 0; i < 256; i++)
      gear_table[i] = gear(i);
  endfunction

  localparam logic [255:0][31:0] GEAR = gear_table();

  // Reduce the first count rows to two with 3:2 compressors
  function automatic logic [1:0][31:0] compress(input logic [15:0][31:0] terms, input int count);
    logic [15:0][31:0] rows;
    logic [15:0][31:0] next;
    int remaining;
    int used;
    rows = terms;
    remaining = count;
    for (int level = 0; level < 6; level++) begin
      next = '0;
      used = 0;
      for (int group = 0; group < 5; group++) begin
        if (remaining > 2 && 3 * group + 2 < remaining) begin
          next[used] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
          next[used+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
          used += 2;
        end
      end
      for (int row = 0; row < 16; row++) begin
        if (row < remaining && (remaining <= 2 || row >= 3 * (remaining / 3))) begin
          next[used] = rows[row];
          used += 1;
        end
      end
      rows = next;
      remaining = used;
    end
    compress[0] = rows[0];
    compress[1] = rows[1];
  endfunction

  // Stage 2: gear lookups
  // The lookup is the deepest logic of the hash and its inputs come from the ingress, so it
  // is registered alone and every compressor level waits for stage 3.
  logic                 valid_2;
  info_t                info_2;
  word_t [BYTES-1:0]    gear_d;
  word_t [BYTES-1:0]    gear_2;
  logic [BYTES-1:0][29:0] gear_bits_2;

  always_comb begin
    for (int j = 0; j < BYTES; j++)
      gear_d[j] = GEAR[ing_data[8*j+:8]];
  end

  // Every table entry has bit 30 clear and bit 0 set, so only the other 30 bits are registered.
  always_comb begin
    for (int j = 0; j < BYTES; j++)
      gear_2[j] = {gear_bits_2[j][29], 1'b0, gear_bits_2[j][28:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= ing_valid;
  end

  always_ff @(posedge clk) begin
    info_2 <= '{kind: ing_kind, first: ing_first, last: ing_last, pos: ing_pos[POS_W-1:4],
                count: ing_count, beat: ing_beat};
    for (int j = 0; j < BYTES; j++)
      gear_bits_2[j] <= {gear_d[j][31], gear_d[j][29:1]};
  end

  // Find the positions that may be sampled
  // Positions in a beat are pos + j with pos a multiple of 16, so p >= 31 and
  // p <= 2,097,151 reduce to tests on pos alone. The flags are formed from info_2 and the
  // rate, and then only travel with the beat, so each sample flag sees nothing but its own
  // registers. A rate of 7 also tests hash bit 25, a rate of 8 bits 25 and 24.
  logic        past_window;
  logic        last_window_byte;
  logic        insert_in_range;
  logic [15:0] eligible_d;
  logic [15:0] eligible_3;
  logic [15:0] eligible_4;
  logic [15:0] test_25_3;
  logic [15:0] test_25_4;
  logic [15:0] test_24_3;
  logic [15:0] test_24_4;
  logic [15:0] sample_d;

  assign past_window = info_2.pos[POS_W-1:5] != '0;
  assign last_window_byte = info_2.pos[4];
  assign insert_in_range = info_2.pos[POS_W-1:21] == '0;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      logic in_window;
      logic in_range;
      in_window = past_window || (last_window_byte && j == BYTES - 1);
      in_range = (info_2.kind != 2'd1) || insert_in_range;
      eligible_d[j] = (5'(j) < info_2.count) && in_window && in_range;
    end
  end

  always_ff @(posedge clk) begin
    eligible_3 <= eligible_d;
    test_25_3 <= eligible_d & {16{cfg_rate_log >= 4'd7}};
    test_24_3 <= eligible_d & {16{cfg_rate_log >= 4'd8}};
    eligible_4 <= eligible_3;
    test_25_4 <= test_25_3;
    test_24_4 <= test_24_3;
  end

  // Stage 3: shifted prefix sums in carry-save form
  // sum(j) = sum over m <= j of gear(m) << (j - m)
  // Positions 0 and 1 have one and two terms, so they keep the gear words of bytes 0 and 1
  // instead of a sum and carry. From position 2 on, bit 0 of the sum is always set and the
  // two low bits of the carry are always clear, so those bits are not registered.
  logic               valid_3;
  info_t              info_3;
  logic [29:0]        gear_bits_3 [2];
  logic [BYTES-1:2][31:1] prefix_sum_3;
  logic [BYTES-1:2][31:2] prefix_carry_3;
  word_t [BYTES-1:0]  prefix_sum_d;
  word_t [BYTES-1:0]  prefix_carry_d;
  word_t [1:0]        gear_3;
  word_t [BYTES-1:0]  sum_3;
  word_t [BYTES-1:0]  carry_3;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      logic [15:0][31:0] terms;
      logic [1:0][31:0] reduced;
      terms = '0;
      for (int m = 0; m < BYTES; m++) begin
        if (m <= j)
          terms[m] = gear_2[m] << (j - m);
      end
      reduced = compress(terms, j + 1);
      prefix_sum_d[j] = reduced[0];
      prefix_carry_d[j] = reduced[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    info_3 <= info_2;
    gear_bits_3[0] <= gear_bits_2[0];
    gear_bits_3[1] <= gear_bits_2[1];
    for (int j = 2; j < BYTES; j++) begin
      prefix_sum_3[j] <= prefix_sum_d[j][31:1];
      prefix_carry_3[j] <= prefix_carry_d[j][31:2];
    end
  end

  // Rebuild the sums and carries with their constant bits
  always_comb begin
    for (int b = 0; b < 2; b++)
      gear_3[b] = {gear_bits_3[b][29], 1'b0, gear_bits_3[b][28:0], 1'b1};
    sum_3[0] = gear_3[0];
    carry_3[0] = '0;
    sum_3[1] = gear_3[0] << 1;
    carry_3[1] = gear_3[1];
    for (int j = 2; j < BYTES; j++) begin
      sum_3[j] = {prefix_sum_3[j], 1'b1};
      carry_3[j] = {prefix_carry_3[j], 2'b00};
    end
  end

  // Stage 4: position hashes and the state loop
  // h(pos + j) = (state << (j + 1)) + sum(j), where state is h of the previous beat's last byte.
  logic               valid_4;
  info_t              info_4;
  word_t [BYTES-1:0]  hash_d;
  logic [BYTES-1:0][31:1] hash_4;
  word_t              state;

  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      word_t shifted;
      word_t partial;
      word_t carry;
      shifted = state << (j + 1);
      partial = shifted ^ sum_3[j] ^ carry_3[j];
      carry = ((shifted & sum_3[j]) | (shifted & carry_3[j]) | (sum_3[j] & carry_3[j])) << 1;
      hash_d[j] = partial + carry;
    end
  end

  // The state register is the only single-cycle loop of the hash. It is cleared as a job's
  // first beat enters stage 3, which keeps the restart off the loop and off the wide fan-out.
  always_ff @(posedge clk) begin
    if (valid_2 && info_2.first)
      state <= '0;
    else if (valid_3)
      state <= hash_d[BYTES-1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    info_4 <= info_3;
    for (int j = 0; j < BYTES; j++)
      hash_4[j] <= hash_d[j][31:1];
  end

  // Stage 5: sample flags
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      sample_d[j] = eligible_4[j] && hash_4[j][31:26] == '0 && !(test_25_4[j] && hash_4[j][25])
                    && !(test_24_4[j] && hash_4[j][24]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hsh_valid <= 1'b0;
    else
      hsh_valid <= valid_4;
  end

  // Only the bucket index and the checksum leave the hash. The top byte has served the
  // sample flags, so hsh_hash[32*j+31:32*j+24] stays zero. Bit 0 of every position hash is
  // bit 0 of its gear entry, which is always set, so it is not registered either.
  logic [BYTES-1:0][23:1] key_5;

  always_ff @(posedge clk) begin
    for (int j = 0; j < BYTES; j++)
      key_5[j] <= hash_4[j][23:1];
    hsh_sample <= sample_d;
    hsh_kind <= info_4.kind;
    hsh_first <= info_4.first;
    hsh_last <= info_4.last;
    hsh_pos <= {info_4.pos, 4'd0};
    hsh_count <= info_4.count;
    hsh_beat <= info_4.beat;
  end

  always_comb begin
    for (int j = 0; j < BYTES; j++)
      hsh_hash[32*j+:32] = {8'd0, key_5[j], 1'b1};
  end

  assign hsh_idle = !(valid_2 || valid_3 || valid_4 || hsh_valid);

  // Beats start on a 16-byte boundary of the job
  always_ff @(posedge clk) begin
    if (!rst && ing_valid)
      assert (ing_pos[3:0] == 4'd0)
      else $error("beat position %0d is not a multiple of 16", ing_pos);
  end

endmodule
