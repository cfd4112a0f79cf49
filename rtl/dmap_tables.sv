// Search tables: pairing of the halves, table build, double buffer and search sequencing
//
// An older half waits in a register of its role, and a completing half forms its pair with the held
// half of the other role in a two-slot queue. The build engine takes one table a cycle. It multiplies
// the table's r by (cos - sin, cos + sin) for the I tables or (sin + cos, sin - cos) for the Q tables,
// which gives s = r*u(+1,+1) and d = r*u(+1,-1). Every entry with b0 = 0 is a sum of two multiples of
// s and d, and its partner p ^ 3 is the negated point, so the 16 entries need 6 adders and 16 short
// sums. The products leave the carry-save tree in one stage and are added in the next, which also
// resolves the low 12 bits of the sums, and the entries are added and saturated in separate stages.
// Built tables go to the build buffer and move into the active tables when the lanes are free.
module dmap_tables
  import dmap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // halves from the QR unit
  input  logic                    qr_valid,
  input  logic                    qr_role,
  input  logic [QR_W-1:0]         qr_r11,
  input  logic [QR_W-1:0]         qr_r12,
  input  logic [QR_W-1:0]         qr_r22,
  input  logic [QR_W-1:0]         qr_z1,
  input  logic [QR_W-1:0]         qr_z2,
  // pair_first and pair_second follow from older and the role
  /* verilator lint_off UNUSEDSIGNAL */
  input  prep_tag_t               qr_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration sets
  input  logic [1:0]              set_qam16,
  input  logic [2*ROT_W-1:0]      set_cos,
  input  logic [2*ROT_W-1:0]      set_sin,

  // search broadcast
  output logic                    srch_valid,
  output logic [7:0]              srch_step,
  output logic                    srch_first,
  output logic                    srch_last,
  output logic                    srch_qam16,
  output logic                    srch_set,
  output logic                    srch_block_first,
  output logic [NOISE_W-1:0]      srch_noise,
  output logic [16*TABLE_W-1:0]   tbl_a,
  output logic [16*TABLE_W-1:0]   tbl_b,
  output logic [16*RESID_W-1:0]   tbl_c,
  output logic [16*TABLE_W-1:0]   tbl_d,
  output logic [16*TABLE_W-1:0]   tbl_e,
  output logic [16*RESID_W-1:0]   tbl_f
);

  localparam int FACTOR_W = ROT_W + 1;
  localparam int DIGITS = (FACTOR_W + 2) / 3;
  localparam int PICK_W = QR_W + 2;
  localparam int PRODUCT_W = QR_W + FACTOR_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int HIGH_W = SUM_W - 12;
  localparam int ENTRY_W = HIGH_W + 1;

  // cycles from a table's issue to its build buffer write
  localparam int BUILD_LEAD = 6;

  typedef struct packed {
    logic [QR_W-1:0] r11;
    logic [QR_W-1:0] r12;
    logic [QR_W-1:0] r22;
    logic [QR_W-1:0] z1;
    logic [QR_W-1:0] z2;
    logic [PICK_W-1:0] r11_triple;
    logic [PICK_W-1:0] r12_triple;
    logic [PICK_W-1:0] r22_triple;
  } half_t;

  typedef struct packed {
    half_t completing;
    half_t held;
    logic role;
    logic set;
    logic block_first;
    logic [NOISE_W-1:0] noise;
  } pair_t;

  half_t qr_half;
  half_t held [2];
  pair_t formed;
  pair_t slot [2];
  pair_t head;
  logic form;
  logic pop;
  logic [1:0] queued;
  logic tail_index;
  logic head_index;

  logic [2:0] build_table;
  logic engine_free;
  logic pending;
  logic lanes_ending;
  logic room;
  logic go;
  logic issue;
  logic issue_q_tables;
  half_t issue_half;
  logic issue_set;
  logic [QR_W-1:0] issue_r;
  logic [PICK_W-1:0] issue_r_triple;
  logic [QR_W-1:0] issue_z;
  logic signed [ROT_W-1:0] cos_value;
  logic signed [ROT_W-1:0] sin_value;
  logic signed [FACTOR_W-1:0] cos_plus_sin;
  logic signed [FACTOR_W-1:0] cos_minus_sin;
  logic signed [FACTOR_W-1:0] sin_minus_cos;

  logic signed [FACTOR_W-1:0] issue_factor [2];
  logic signed [PICK_W-1:0] issue_multiple [4];
  logic [DIGITS-1:0] issue_sign [2];
  logic [PICK_W-1:0] issue_pick [2][DIGITS];

  logic operand_valid;
  logic operand_clk;
  logic [DIGITS-1:0] operand_sign [2];
  logic [PICK_W-1:0] operand_pick [2][DIGITS];
  logic [QR_W-1:0] operand_z;
  logic [2:0] operand_table;
  logic operand_qam16;

  logic reduce_valid;
  logic reduce_clk;
  logic [PRODUCT_W-1:0] reduce_sum_next [2];
  logic [PRODUCT_W-1:0] reduce_carry_next [2];
  logic [PRODUCT_W-1:0] reduce_sum [2];
  logic [PRODUCT_W-1:0] reduce_carry [2];
  logic [QR_W-1:0] reduce_z;
  logic [2:0] reduce_table;
  logic reduce_qam16;

  logic product_valid;
  logic product_clk;
  logic signed [PRODUCT_W-1:0] product_next [2];
  logic signed [PRODUCT_W-1:0] product [2];
  logic [QR_W-1:0] product_z;
  logic [2:0] product_table;
  logic product_qam16;
  logic [12:0] low_sum [8];
  logic [7:0] low_carry;
  logic [7:0] low_sticky;

  logic [HIGH_W-1:0] high_sum [8];
  logic sum_valid;
  logic sum_clk;
  logic outer;
  // sum_flipped and value are packed arrays, so synthesis infers no memory for them. As memories
  // they were regrouped into rows of four entries, and the rtl sign-off check paired those flops
  // with the wrong entries.
  logic [7:0][HIGH_W-1:0] sum_flipped;
  logic [7:0] sum_carry;
  logic [QR_W-1:0] sum_z;
  logic [2:0] sum_table;
  logic sum_outer;
  logic sum_narrow;
  logic value_valid;
  logic value_clk;
  logic [7:0][1:0][ENTRY_W-1:0] value;
  logic [2:0] value_table;
  logic value_narrow;
  logic [TABLE_W-1:0] entry_max;
  logic [TABLE_W-1:0] entry_min;
  logic [TABLE_W-1:0] entry [16];
  logic [16*TABLE_W-1:0] entries_wide;
  logic [16*RESID_W-1:0] entries_narrow;

  logic [16*TABLE_W-1:0] build_wide [4];
  logic [16*RESID_W-1:0] build_narrow [2];
  logic build_full;
  logic build_set;
  logic build_block_first;
  logic [NOISE_W-1:0] build_noise;
  logic copy;
  logic active_clk;
  logic [7:0] steps_left;

  // r*u of the eight entries with b0 = 0 (entry 2i from sum i) as two addends and a carry, with the
  // carry in bit 2*SUM_W, the first addend above it and the second below
  function automatic logic [2*SUM_W:0] addends(input logic signed [PRODUCT_W-1:0] s_product,
                                               input logic signed [PRODUCT_W-1:0] d_product,
                                               input logic qam16,
                                               input int index);
    logic signed [SUM_W-1:0] s;
    logic signed [SUM_W-1:0] d;
    s = SUM_W'(s_product);
    d = SUM_W'(d_product);
    case (index)
      0: return {1'b0, s, qam16 ? s <<< 1 : SUM_W'(0)};
      1: return {1'b0, d, qam16 ? d <<< 1 : SUM_W'(0)};
      2: return {1'b1, s <<< 1, ~d};
      3: return {1'b1, d <<< 1, ~s};
      4: return {1'b0, s <<< 1, d};
      5: return {1'b0, s, d <<< 1};
      6: return {1'b0, s, SUM_W'(0)};
      default: return {1'b0, d, SUM_W'(0)};
    endcase
  endfunction

  function automatic logic [PICK_W-1:0] triple(input logic [QR_W-1:0] r);
    return PICK_W'($signed(r)) + (PICK_W'($signed(r)) <<< 1);
  endfunction

  // held halves and formed pairs
  // A half keeps 3r of its r entries beside them, so the issue stage has no adder.
  assign qr_half = {qr_r11, qr_r12, qr_r22, qr_z1, qr_z2, triple(qr_r11), triple(qr_r12), triple(qr_r22)};
  assign form = qr_valid & ~qr_tag.older;

  for (genvar role = 0; role < 2; role++) begin : g_held
    logic held_clk;
    half_t half;

    dmap_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (qr_valid & qr_tag.older & (qr_role == 1'(role))),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk)
      half <= qr_half;

    assign held[role] = half;
  end

  // A tail cell's job is the block's first only for its Q-role half, which completes pair j - D.
  assign formed = {qr_half, held[!qr_role], qr_role, qr_tag.set, qr_tag.block_first & qr_role, qr_tag.noise};

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic slot_clk;
    pair_t pair;

    dmap_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (form & (tail_index == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk)
      pair <= formed;

    assign slot[index] = pair;
  end

  assign pop = (build_table == 3'd5);
  assign head = slot[head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      tail_index <= 1'b0;
      head_index <= 1'b0;
    end else begin
      queued <= queued + 2'(form) - 2'(pop);
      tail_index <= tail_index ^ form;
      head_index <= head_index ^ pop;
    end
  end

  // build engine issue
  // A build may start while the buffer still holds the previous pair, as long as the lanes take that
  // pair before this build's first table reaches the buffer.
  assign engine_free = (build_table == 3'd0);
  assign pending = build_full | operand_valid | reduce_valid | product_valid | sum_valid | value_valid;
  assign lanes_ending = ~srch_valid | (steps_left < 8'(BUILD_LEAD));
  assign room = ~pending | lanes_ending;
  assign go = engine_free & ((queued != 2'd0) | form) & room;
  assign issue = go | ~engine_free;

  always_ff @(posedge clk) begin
    if (!rst_n)
      build_table <= '0;
    else if (issue)
      build_table <= (build_table == 3'd5) ? 3'd0 : build_table + 3'd1;
  end

  // A pair that forms with the queue and the engine idle feeds its first table, TA from the held I
  // half, to the engine one cycle ahead of the slot copy. Only a Q-role half can find the engine
  // idle, because a completing I-role half follows the Q-role half of its cell by QR_SECOND cycles,
  // fewer than the TABLES_BUILD cycles of that pair's build. The queue is empty only then, so its
  // state selects the operands.
  assign issue_q_tables = (build_table >= 3'd3);
  assign issue_half = (issue_q_tables == head.role) ? head.completing : head.held;
  assign issue_set = (queued == 2'd0) ? qr_tag.set : head.set;

  always_comb begin
    case (build_table)
      3'd0, 3'd3: begin
        issue_r = issue_half.r11;
        issue_r_triple = issue_half.r11_triple;
        issue_z = '0;
      end
      3'd1, 3'd4: begin
        issue_r = issue_half.r12;
        issue_r_triple = issue_half.r12_triple;
        issue_z = issue_half.z1;
      end
      default: begin
        issue_r = issue_half.r22;
        issue_r_triple = issue_half.r22_triple;
        issue_z = issue_half.z2;
      end
    endcase
    if (queued == 2'd0) begin
      issue_r = held[0].r11;
      issue_r_triple = held[0].r11_triple;
    end
  end

  assign cos_value = set_cos[issue_set*ROT_W +: ROT_W];
  assign sin_value = set_sin[issue_set*ROT_W +: ROT_W];
  assign cos_plus_sin = FACTOR_W'(cos_value) + FACTOR_W'(sin_value);
  assign cos_minus_sin = FACTOR_W'(cos_value) - FACTOR_W'(sin_value);
  assign sin_minus_cos = FACTOR_W'(sin_value) - FACTOR_W'(cos_value);

  assign issue_factor[0] = issue_q_tables ? cos_plus_sin : cos_minus_sin;
  assign issue_factor[1] = issue_q_tables ? sin_minus_cos : cos_plus_sin;

  // r, 2r, 3r and 4r
  assign issue_multiple[0] = PICK_W'($signed(issue_r));
  assign issue_multiple[1] = issue_multiple[0] <<< 1;
  assign issue_multiple[2] = issue_r_triple;
  assign issue_multiple[3] = issue_multiple[0] <<< 2;

  // Each factor is taken in radix-8 digits, -4 c[3k+2] + 2 c[3k+1] + c[3k] + c[3k-1], and a digit
  // picks the multiple of r of its magnitude.
  for (genvar f = 0; f < 2; f++) begin : g_pick
    logic [3*DIGITS:0] factor;

    assign factor = {{(3*DIGITS+1-FACTOR_W){issue_factor[f][FACTOR_W-1]}}, issue_factor[f][FACTOR_W-2:0], 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic [3:0] group;
      logic [3:0] magnitude;

      assign group = factor[3*k +: 4];
      assign magnitude[0] = (group[1] ^ group[0]) & ~(group[3] ^ group[2]);
      assign magnitude[1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      assign magnitude[2] = (group[1] ^ group[0]) & (group[3] ^ group[2]);
      assign magnitude[3] = group[3] ? ~(group[2] | group[1] | group[0]) : group[2] & group[1] & group[0];
      assign issue_pick[f][k] = ({PICK_W{magnitude[0]}} & issue_multiple[0])
                              | ({PICK_W{magnitude[1]}} & issue_multiple[1])
                              | ({PICK_W{magnitude[2]}} & issue_multiple[2])
                              | ({PICK_W{magnitude[3]}} & issue_multiple[3]);
      assign issue_sign[f][k] = group[3];
    end
  end

  // operand stage
  dmap_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_sign <= issue_sign;
    operand_pick <= issue_pick;
    operand_z <= issue_z;
    operand_table <= build_table;
    operand_qam16 <= set_qam16[issue_set];
  end

  // products s and d
  // A negative digit's pick is complemented and its carry added, and the five partial products and
  // the carries are reduced by three levels of carry-save adders. The carry-propagate adder follows
  // in the next stage.
  for (genvar f = 0; f < 2; f++) begin : g_product
    logic [PRODUCT_W-1:0] row [DIGITS];
    logic [PRODUCT_W-1:0] carries;
    logic [PRODUCT_W-1:0] sum [4];
    logic [PRODUCT_W-1:0] carry [4];

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
      logic signed [PICK_W-1:0] signed_pick;

      assign signed_pick = operand_pick[f][k] ^ {PICK_W{operand_sign[f][k]}};
      assign row[k] = PRODUCT_W'(signed_pick) <<< (3 * k);
      assign carries[3*k +: 3] = {2'b00, operand_sign[f][k]};
    end

    assign carries[PRODUCT_W-1:3*DIGITS] = '0;

    assign sum[0] = row[0] ^ row[1] ^ row[2];
    assign carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum[1] = row[3] ^ row[4] ^ carries;
    assign carry[1] = ((row[3] & row[4]) | (row[3] & carries) | (row[4] & carries)) << 1;
    assign sum[2] = sum[0] ^ carry[0] ^ sum[1];
    assign carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    assign sum[3] = sum[2] ^ carry[2] ^ carry[1];
    assign carry[3] = ((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1;
    assign reduce_sum_next[f] = sum[3];
    assign reduce_carry_next[f] = carry[3];
  end

  dmap_clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_sum <= reduce_sum_next;
    reduce_carry <= reduce_carry_next;
    reduce_z <= operand_z;
    reduce_table <= operand_table;
    reduce_qam16 <= operand_qam16;
  end

  assign product_next[0] = reduce_sum[0] + reduce_carry[0];
  assign product_next[1] = reduce_sum[1] + reduce_carry[1];

  // low 12 bits of the sums
  for (genvar i = 0; i < 8; i++) begin : g_low
    logic [2*SUM_W:0] terms;

    assign terms = addends(product_next[0], product_next[1], reduce_qam16, i);
    assign low_sum[i] = 13'(terms[SUM_W+11:SUM_W]) + 13'(terms[11:0]) + 13'(terms[2*SUM_W]);
  end

  dmap_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (reduce_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
    product_z <= reduce_z;
    product_table <= reduce_table;
    product_qam16 <= reduce_qam16;
    for (int i = 0; i < 8; i++) begin
      low_carry[i] <= low_sum[i][12];
      low_sticky[i] <= |low_sum[i][11:0];
    end
  end

  // high bits of the sums
  for (genvar i = 0; i < 8; i++) begin : g_high
    // the carry and the low bits went into low_carry
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2*SUM_W:0] terms;
    /* verilator lint_on UNUSEDSIGNAL */

    assign terms = addends(product[0], product[1], product_qam16, i);
    assign high_sum[i] = terms[2*SUM_W-1:SUM_W+12] + terms[SUM_W-1:12] + HIGH_W'(low_carry[i]);
  end


  dmap_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // With h = (r*u) >> 12 and n = 1 when r*u has fraction bits, an inner table (B, C, E, F) holds
  // z - h at p and z + h + n at p ^ 3, and an outer table (A, D) holds h at p and -h - n at p ^ 3.
  // Both are z + ~f + !o at p and z + f + (n ^ o) at p ^ 3, with o = 1 for an outer table and
  // f = h ^ o, so the flip is done here.
  assign outer = (product_table == 3'd0) | (product_table == 3'd3);

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 8; i++) begin
      sum_flipped[i] <= high_sum[i] ^ {HIGH_W{outer}};
      sum_carry[i] <= low_sticky[i] ^ outer;
    end
    sum_z <= product_z;
    sum_table <= product_table;
    sum_outer <= outer;
    sum_narrow <= (product_table == 3'd2) | (product_table == 3'd5);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      reduce_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      reduce_valid <= operand_valid;
      product_valid <= reduce_valid;
      sum_valid <= product_valid;
      value_valid <= sum_valid;
    end
  end

  // entry sums
  dmap_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_value
    logic signed [ENTRY_W-1:0] z;
    logic signed [ENTRY_W-1:0] flipped;

    assign z = ENTRY_W'($signed(sum_z));
    assign flipped = ENTRY_W'($signed(sum_flipped[i]));

    always_ff @(posedge value_clk) begin
      value[i][0] <= z + ~flipped + ENTRY_W'(!sum_outer);
      value[i][1] <= z + flipped + ENTRY_W'(sum_carry[i]);
    end
  end

  always_ff @(posedge value_clk) begin
    value_table <= sum_table;
    value_narrow <= sum_narrow;
  end

  // entries
  // TC and TF saturate symmetrically to 11 bits, and their buffers keep only the low 11 bits.
  assign entry_max = value_narrow ? TABLE_W'(2 ** (RESID_W - 1) - 1) : TABLE_W'(2 ** (TABLE_W - 1) - 1);
  assign entry_min = value_narrow ? TABLE_W'(2 ** (RESID_W - 1) + 1) : TABLE_W'(2 ** (TABLE_W - 1));

  for (genvar i = 0; i < 8; i++) begin : g_entry
    for (genvar k = 0; k < 2; k++) begin : g_sat
      localparam int POINT = (2 * i) ^ (3 * k);
      logic sign;
      logic above;
      logic below;

      assign sign = value[i][k][ENTRY_W-1];
      assign above = ~sign & (value_narrow ? |value[i][k][ENTRY_W-2:RESID_W-1] : |value[i][k][ENTRY_W-2:TABLE_W-1]);
      assign below = sign & ~(value_narrow ? (&value[i][k][ENTRY_W-2:RESID_W-1]) & (|value[i][k][RESID_W-2:0])
                                           : &value[i][k][ENTRY_W-2:TABLE_W-1]);
      assign entry[POINT] = above ? entry_max : below ? entry_min : value[i][k][TABLE_W-1:0];
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_pack
    assign entries_wide[p*TABLE_W +: TABLE_W] = entry[p];
    assign entries_narrow[p*RESID_W +: RESID_W] = entry[p][RESID_W-1:0];
  end

  // build buffer, one clock gate a table
  for (genvar t = 0; t < 6; t++) begin : g_build
    localparam int WIDE = (t < 2) ? t : t - 1;
    localparam int NARROW = t / 3;
    logic build_clk;

    dmap_clock_gate u_build_gate (
      .clk       (clk),
      .enable    (value_valid & (value_table == 3'(t))),
      .scan_en   (scan_en),
      .gated_clk (build_clk)
    );

    if (t == 2 || t == 5) begin : g_narrow
      logic [16*RESID_W-1:0] table_entries;

      always_ff @(posedge build_clk)
        table_entries <= entries_narrow;

      assign build_narrow[NARROW] = table_entries;
    end else begin : g_wide
      logic [16*TABLE_W-1:0] table_entries;

      always_ff @(posedge build_clk)
        table_entries <= entries_wide;

      assign build_wide[WIDE] = table_entries;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      build_set <= head.set;
      build_block_first <= head.block_first;
      build_noise <= head.noise;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      build_full <= 1'b0;
    else if (value_valid & (value_table == 3'd5))
      build_full <= 1'b1;
    else if (copy)
      build_full <= 1'b0;
  end

  // active tables
  assign copy = build_full & (~srch_valid | srch_last);

  dmap_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    tbl_a <= build_wide[0];
    tbl_b <= build_wide[1];
    tbl_c <= build_narrow[0];
    tbl_d <= build_wide[2];
    tbl_e <= build_wide[3];
    tbl_f <= build_narrow[1];
    srch_qam16 <= set_qam16[build_set];
    srch_set <= build_set;
    srch_block_first <= build_block_first;
    srch_noise <= build_noise;
  end

  // search steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srch_valid <= 1'b0;
      srch_first <= 1'b0;
      srch_last <= 1'b0;
    end else if (copy) begin
      srch_valid <= 1'b1;
      srch_first <= 1'b1;
      srch_last <= 1'b0;
    end else if (srch_last) begin
      srch_valid <= 1'b0;
      srch_last <= 1'b0;
    end else if (srch_valid) begin
      srch_first <= 1'b0;
      srch_last <= (steps_left == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      srch_step <= '0;
      steps_left <= set_qam16[build_set] ? 8'(QAM16_STEPS - 1) : 8'(QPSK_STEPS - 1);
    end else if (srch_valid) begin
      srch_step <= srch_step + 8'd1;
      steps_left <= steps_left - 8'd1;
    end
  end

endmodule
