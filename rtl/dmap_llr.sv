// LLR unit: minima over the search, LLR scaling and the LLR output buffer
//
// Each search step, the lane metrics are reduced to the least metric of every (label, bit value)
// from one set of pairwise lane comparisons, and 16 running minima take them in. After a pair's last
// step the eight differences of minima are registered, and a pipeline of shift, scale and saturation
// stages turns them into the LLR word over SCALE_STEPS cycles, PER_CYCLE LLRs a cycle. Words wait in a
// shift register of OUT_DEPTH entries whose head drives the output.
module dmap_llr
  import dmap_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // lane results
  input  logic                    lane_valid [LANES],
  input  logic [METRIC_W-1:0]     lane_metric [LANES],
  input  logic [7:0]              lane_label [LANES],

  // search control, at the tables output
  input  logic                    srch_first,
  input  logic                    srch_last,
  input  logic                    srch_qam16,
  input  logic                    srch_set,
  input  logic                    srch_block_first,
  input  logic [NOISE_W-1:0]      srch_noise,

  // configuration sets
  input  logic [2*SCALE_W-1:0]    set_scale,

  // LLR output
  output logic                    llr_valid,
  output logic [LLR_WORD_W-1:0]   llr_data,
  output logic                    llr_first,
  input  logic                    llr_ready,
  output logic                    pair_done,
  output logic                    pair_done_set
);

  localparam int DIFF_W = METRIC_W + 1;
  localparam int SHIFTED_W = 10;
  localparam int PRODUCT_W = SHIFTED_W + SCALE_W + 1;
  localparam int SCALE_STEPS = 2;
  localparam int PER_CYCLE = 8 / SCALE_STEPS;
  localparam int SCALED_W = PRODUCT_W - 4;
  localparam int PART_W = PER_CYCLE * LLR_W;
  localparam int GATHER_W = SCALE_STEPS * PART_W;
  localparam int ENTRY_W = LLR_WORD_W + 2;
  localparam logic signed [DIFF_W-1:0] SHIFTED_MAX = 2 ** (SHIFTED_W - 1) - 1;
  localparam logic signed [DIFF_W-1:0] SHIFTED_MIN = -(2 ** (SHIFTED_W - 1));
  localparam logic signed [SCALED_W-1:0] LLR_MAX = 2 ** (LLR_W - 1) - 1;

  typedef struct packed {
    logic qam16;
    logic set;
    logic block_first;
    logic [NOISE_W-1:0] noise;
  } info_t;

  logic [LANE_LAT-1:0] first_delay;
  logic [LANE_LAT-1:0] last_delay;
  info_t info_delay [LANE_LAT];

  logic ahead [LANES][LANES];
  logic [METRIC_W-1:0] least [8][2];
  logic merge_clk;
  logic merge_step;
  logic merge_first;
  logic merge_last;
  info_t merge_info;
  logic [METRIC_W-1:0] merged [8][2];

  logic running_clk;
  // The minima are a packed array, so synthesis infers no memory for them. As a memory they were
  // regrouped into rows of four entries, and the rtl sign-off check paired those flops with the
  // wrong entries.
  logic [7:0][1:0][METRIC_W-1:0] running;
  logic running_done;
  info_t running_info;

  logic signed [DIFF_W-1:0] difference_next [8];
  logic difference_clk;
  logic difference_valid;
  logic signed [DIFF_W-1:0] difference [8];
  info_t pair_info;
  logic scale_index;

  logic shift_valid;
  logic shift_clk;
  logic shift_index;
  logic shift_set;
  logic shift_block_first;
  logic shift_qam16;
  logic [PRODUCT_W-1:0] partial_sum_next [PER_CYCLE];
  logic [PRODUCT_W-1:0] partial_carry_next [PER_CYCLE];
  logic [PRODUCT_W-1:0] partial_sum [PER_CYCLE];
  logic [PRODUCT_W-1:0] partial_carry [PER_CYCLE];

  logic scaled_valid;
  logic scaled_clk;
  logic scaled_index;
  logic scaled_set;
  logic scaled_block_first;
  logic scaled_qam16;
  logic signed [SCALED_W-1:0] scaled [PER_CYCLE];

  logic [PART_W-1:0] part;
  logic [GATHER_W-1:0] gathered;
  logic gather_set;
  logic gather_block_first;
  logic gather_clk;
  logic word_done;
  logic [ENTRY_W-1:0] word;

  logic [OUT_DEPTH-1:0] buffer_valid;
  logic [OUT_DEPTH-1:0] valid_above;
  logic [OUT_DEPTH-1:0] valid_below;
  logic [ENTRY_W-1:0] buffer_entry [OUT_DEPTH];
  logic pop;

  // step control, delayed to the lane outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[LANE_LAT-2:0], srch_first};
      last_delay <= {last_delay[LANE_LAT-2:0], srch_last};
    end
  end

  always_ff @(posedge clk) begin
    info_delay[0] <= {srch_qam16, srch_set, srch_block_first, srch_noise};
    for (int i = 1; i < LANE_LAT; i++)
      info_delay[i] <= info_delay[i-1];
  end

  // least metric of every (label, bit value)
  // Lane i is ahead of lane j when its metric is lower, or equal and i < j. The lane that is ahead
  // of every other eligible lane drives the minimum, and one comparator serves each pair of lanes.
  for (genvar i = 0; i < LANES; i++) begin : g_compare_row
    for (genvar j = 0; j < LANES; j++) begin : g_compare
      if (i < j) begin : g_lower
        assign ahead[i][j] = (lane_metric[i] <= lane_metric[j]);
      end else if (i > j) begin : g_upper
        assign ahead[i][j] = ~(lane_metric[j] <= lane_metric[i]);
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  for (genvar label = 0; label < 8; label++) begin : g_label
    for (genvar value = 0; value < 2; value++) begin : g_value
      logic [LANES-1:0] eligible;
      logic [LANES-1:0] wins;
      logic [METRIC_W-1:0] minimum;

      always_comb begin
        for (int l = 0; l < LANES; l++)
          eligible[l] = lane_valid[l] & (lane_label[l][label] == 1'(value));
        minimum = (|eligible) ? '0 : METRIC_MAX;
        for (int l = 0; l < LANES; l++) begin
          wins[l] = eligible[l];
          for (int j = 0; j < LANES; j++)
            wins[l] = wins[l] & (~eligible[j] | ahead[l][j]);
          minimum = minimum | (wins[l] ? lane_metric[l] : '0);
        end
      end

      assign least[label][value] = minimum;
    end
  end

  // Lane 0 scores a candidate in every step, so its valid marks the steps.
  dmap_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (lane_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged <= least;
    merge_info <= info_delay[LANE_LAT-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_step <= 1'b0;
      merge_first <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_step <= lane_valid[0];
      merge_first <= first_delay[LANE_LAT-1];
      merge_last <= last_delay[LANE_LAT-1];
    end
  end

  // running minima
  dmap_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (merge_step),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    for (int label = 0; label < 8; label++)
      for (int value = 0; value < 2; value++)
        if (merge_first || merged[label][value] < running[label][value])
          running[label][value] <= merged[label][value];
    running_info <= merge_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      running_done <= 1'b0;
    else
      running_done <= merge_last;
  end

  // differences of minima
  for (genvar label = 0; label < 8; label++) begin : g_difference
    assign difference_next[label] = DIFF_W'(running[label][1]) - DIFF_W'(running[label][0]);
  end

  dmap_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (running_done),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= difference_next;
    pair_info <= running_info;
  end

  // Consecutive pairs end at least QPSK_STEPS cycles apart, more than SCALE_STEPS, so the scaling
  // steps of a pair are done before the next pair's differences arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      scale_index <= 1'b0;
    end else begin
      difference_valid <= running_done | (difference_valid & ~scale_index);
      scale_index <= difference_valid & ~scale_index;
    end
  end

  // noise shift and scale rows
  // A shifted difference outside 10 bits saturates the LLR for any scale from 1 up, so it is clamped
  // to 10 bits ahead of the scale multiplier. The multiplier's rows are reduced to a carry-save pair
  // here, and the pair is added in the next stage.
  for (genvar i = 0; i < PER_CYCLE; i++) begin : g_shift
    logic signed [DIFF_W-1:0] source;
    logic signed [DIFF_W-1:0] shifted_full;
    logic signed [SHIFTED_W-1:0] shifted;
    logic [SCALE_W-1:0] scale;
    logic [PRODUCT_W-1:0] row [SCALE_W];
    logic [PRODUCT_W-1:0] sum [SCALE_W-2];
    logic [PRODUCT_W-1:0] carry [SCALE_W-2];

    assign source = scale_index ? difference[PER_CYCLE+i] : difference[i];
    assign shifted_full = source >>> pair_info.noise;
    assign shifted = (shifted_full > SHIFTED_MAX) ? SHIFTED_MAX[SHIFTED_W-1:0]
                   : (shifted_full < SHIFTED_MIN) ? SHIFTED_MIN[SHIFTED_W-1:0]
                   : shifted_full[SHIFTED_W-1:0];
    assign scale = set_scale[pair_info.set*SCALE_W +: SCALE_W];

    for (genvar j = 0; j < SCALE_W; j++) begin : g_row
      assign row[j] = scale[j] ? PRODUCT_W'(shifted) << j : '0;
    end

    // eight rows to two in four levels
    assign sum[0] = row[0] ^ row[1] ^ row[2];
    assign carry[0] = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum[1] = row[3] ^ row[4] ^ row[5];
    assign carry[1] = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign sum[2] = sum[0] ^ carry[0] ^ sum[1];
    assign carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    assign sum[3] = carry[1] ^ row[6] ^ row[7];
    assign carry[3] = ((carry[1] & row[6]) | (carry[1] & row[7]) | (row[6] & row[7])) << 1;
    assign sum[4] = sum[2] ^ carry[2] ^ sum[3];
    assign carry[4] = ((sum[2] & carry[2]) | (sum[2] & sum[3]) | (carry[2] & sum[3])) << 1;
    assign sum[5] = sum[4] ^ carry[4] ^ carry[3];
    assign carry[5] = ((sum[4] & carry[4]) | (sum[4] & carry[3]) | (carry[4] & carry[3])) << 1;
    assign partial_sum_next[i] = sum[5];
    assign partial_carry_next[i] = carry[5];
  end

  dmap_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_index <= scale_index;
    shift_set <= pair_info.set;
    shift_block_first <= pair_info.block_first;
    shift_qam16 <= pair_info.qam16;
    partial_sum <= partial_sum_next;
    partial_carry <= partial_carry_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      shift_valid <= difference_valid;
      scaled_valid <= shift_valid;
    end
  end

  // scale
  dmap_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (shift_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  for (genvar i = 0; i < PER_CYCLE; i++) begin : g_scale
    // the low four bits fall to the LLR scaling shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [PRODUCT_W-1:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = partial_sum[i] + partial_carry[i];

    always_ff @(posedge scaled_clk)
      scaled[i] <= product[PRODUCT_W-1:4];
  end

  always_ff @(posedge scaled_clk) begin
    scaled_index <= shift_index;
    scaled_set <= shift_set;
    scaled_block_first <= shift_block_first;
    scaled_qam16 <= shift_qam16;
  end

  // saturation and the QPSK labels
  for (genvar i = 0; i < PER_CYCLE; i++) begin : g_saturate
    logic exists;

    assign exists = scaled_qam16 | (i % 4 < 2);
    assign part[i*LLR_W +: LLR_W] = ~exists ? '0
                                  : (scaled[i] > LLR_MAX) ? LLR_MAX[LLR_W-1:0]
                                  : (scaled[i] < -LLR_MAX) ? -LLR_MAX[LLR_W-1:0]
                                  : scaled[i][LLR_W-1:0];
  end

  // LLR word, written to the buffer from its register
  dmap_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (scaled_valid),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gathered <= {part, gathered[GATHER_W-1:PART_W]};
    gather_set <= scaled_set;
    gather_block_first <= scaled_block_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_done <= 1'b0;
    else
      word_done <= scaled_valid & scaled_index;
  end

  assign word = {gather_block_first, gather_set, gathered[LLR_WORD_W-1:0]};

  // output buffer
  // The ingest admits a pair only while the buffer has room for its word, so a word never arrives at
  // a full buffer.
  assign pop = buffer_valid[0] & llr_ready;
  assign valid_above = {1'b0, buffer_valid[OUT_DEPTH-1:1]};
  assign valid_below = {buffer_valid[OUT_DEPTH-2:0], 1'b1};

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_buffer
    logic take_word;
    logic take_above;
    logic entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign take_word = word_done & (pop ? buffer_valid[i] & ~valid_above[i] : ~buffer_valid[i] & valid_below[i]);
    assign take_above = pop & valid_above[i];

    dmap_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (take_word | take_above),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i == OUT_DEPTH - 1) begin : g_top
      always_ff @(posedge entry_clk)
        entry <= word;
    end else begin : g_lower
      always_ff @(posedge entry_clk)
        entry <= take_word ? word : buffer_entry[i+1];
    end

    assign buffer_entry[i] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_valid[i] <= 1'b0;
      else if (take_word)
        buffer_valid[i] <= 1'b1;
      else if (pop)
        buffer_valid[i] <= valid_above[i];
    end
  end

  assign llr_valid = buffer_valid[0];
  assign llr_data = buffer_entry[0][LLR_WORD_W-1:0];
  assign llr_first = buffer_entry[0][LLR_WORD_W+1];
  assign pair_done = pop;
  assign pair_done_set = buffer_entry[0][LLR_WORD_W];

endmodule
