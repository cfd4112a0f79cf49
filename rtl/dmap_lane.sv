// Search lane: the metric of candidate n*LANES + LANE in search step n
//
// The lane picks the six table entries of its candidate and forms the four residuals. The next stage
// reduces the partial products of all four squares to one carry-save pair, and the last stage adds the
// pair and saturates it to the metric, so a candidate leaves LANE_LAT cycles after its step. The labels
// of the candidate travel with it.
module dmap_lane
  import dmap_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,

  // search broadcast
  input  logic                    srch_valid,
  input  logic [7:0]              srch_step,
  input  logic                    srch_qam16,
  input  logic [16*TABLE_W-1:0]   tbl_a,
  input  logic [16*TABLE_W-1:0]   tbl_b,
  input  logic [16*RESID_W-1:0]   tbl_c,
  input  logic [16*TABLE_W-1:0]   tbl_d,
  input  logic [16*TABLE_W-1:0]   tbl_e,
  input  logic [16*RESID_W-1:0]   tbl_f,

  // candidate result
  output logic                    lane_valid,
  output logic [METRIC_W-1:0]     lane_metric,
  output logic [7:0]              lane_label
);

  localparam int CANDIDATE_W = $clog2(QAM16_STEPS * LANES);
  localparam int SQUARE_W = 2 * (RESID_W - 1);
  localparam int TOTAL_W = SQUARE_W + 2;
  localparam logic signed [TABLE_W:0] RESID_MAX = 2 ** (RESID_W - 1) - 1;
  localparam int MAGNITUDE_W = RESID_W - 1;
  localparam int SQUARE_ROWS = 7;
  localparam int ROWS = 4 * SQUARE_ROWS;
  localparam int LEVELS = 7;

  // With four lanes, label bits 5:4 are the lane number in both modes, so they are tied off rather than
  // carried. Synthesis removes a flop with a constant input, and the rtl sign-off check finds no
  // partner for the RTL's flop when that constant is 1.
  localparam int LANE_BITS = (LANES == 4) ? 2 : 0;
  localparam int CARRIED_W = 8 - LANE_BITS;

  // Row of a square that takes the cross products m[i]*m[j], j > i. Rows 0, 5, 7 and 8 cover
  // disjoint columns, as do rows 1 and 6.
  localparam int CROSS_ROW [MAGNITUDE_W-1] = '{0, 1, 2, 3, 4, 0, 1, 0, 0};

  function automatic int reduced(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = reduced(count);
    return count;
  endfunction

  logic [CANDIDATE_W-1:0] candidate;
  logic [3:0] point_1;
  logic [3:0] point_2;
  logic scored;

  logic select_valid;
  logic select_clk;
  logic [CARRIED_W-1:0] select_label;
  logic signed [TABLE_W-1:0] select_a;
  logic signed [TABLE_W-1:0] select_b;
  logic signed [RESID_W-1:0] select_c;
  logic signed [TABLE_W-1:0] select_d;
  logic signed [TABLE_W-1:0] select_e;
  logic signed [RESID_W-1:0] select_f;

  logic signed [TABLE_W:0] difference [2];
  logic signed [RESID_W-1:0] residual_next [4];
  logic residual_valid;
  logic residual_clk;
  logic [CARRIED_W-1:0] residual_label;
  logic signed [RESID_W-1:0] residual [4];

  logic [TOTAL_W-1:0] partial [LEVELS+1][ROWS];
  logic square_valid;
  logic square_clk;
  logic [CARRIED_W-1:0] square_label;
  logic [TOTAL_W-1:0] square_sum;
  logic [TOTAL_W-1:0] square_carry;

  logic [TOTAL_W-1:0] total;
  logic metric_clk;
  logic [CARRIED_W-1:0] metric_label;

  // candidate and its points
  assign candidate = CANDIDATE_W'(srch_step) * CANDIDATE_W'(LANES) + CANDIDATE_W'(LANE);

  // With a lane count that does not divide 16, the last step is partly filled.
  if (POINTS % LANES == 0) begin : g_full
    assign scored = srch_valid;
  end else begin : g_partial
    assign scored = srch_valid & (candidate < (srch_qam16 ? CANDIDATE_W'(CANDIDATES) : CANDIDATE_W'(POINTS)));
  end
  assign point_1 = srch_qam16 ? candidate[7:4] : {2'b00, candidate[3:2]};
  assign point_2 = srch_qam16 ? candidate[3:0] : {2'b00, candidate[1:0]};

  // entry selection
  dmap_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (scored),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_label <= {point_2[3:LANE_BITS], point_1};
    select_a <= tbl_a[point_1*TABLE_W +: TABLE_W];
    select_b <= tbl_b[point_2*TABLE_W +: TABLE_W];
    select_c <= tbl_c[point_2*RESID_W +: RESID_W];
    select_d <= tbl_d[point_1*TABLE_W +: TABLE_W];
    select_e <= tbl_e[point_2*TABLE_W +: TABLE_W];
    select_f <= tbl_f[point_2*RESID_W +: RESID_W];
  end

  // residuals
  assign difference[0] = (TABLE_W+1)'(select_b) - (TABLE_W+1)'(select_a);
  assign difference[1] = (TABLE_W+1)'(select_e) - (TABLE_W+1)'(select_d);

  for (genvar i = 0; i < 2; i++) begin : g_residual
    assign residual_next[2*i] = (difference[i] > RESID_MAX) ? RESID_MAX[RESID_W-1:0]
                           : (difference[i] < -RESID_MAX) ? -RESID_MAX[RESID_W-1:0]
                           : difference[i][RESID_W-1:0];
  end

  assign residual_next[1] = select_c;
  assign residual_next[3] = select_f;

  dmap_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_label <= select_label;
    residual <= residual_next;
  end

  // squares
  // x^2 from m = |x| - sign, the ones' complement magnitude: m^2 as a folded partial product array,
  // plus 2m + 1 for a negative x. The rows of all four squares go through one carry-save tree, and
  // the sum stays exact because the total fits in TOTAL_W bits.
  always_comb begin
    logic [MAGNITUDE_W-1:0] magnitude;
    logic negative;

    for (int l = 0; l <= LEVELS; l++)
      for (int r = 0; r < ROWS; r++)
        partial[l][r] = '0;

    for (int k = 0; k < 4; k++) begin
      negative = residual[k][RESID_W-1];
      magnitude = residual[k][MAGNITUDE_W-1:0] ^ {MAGNITUDE_W{negative}};
      for (int i = 0; i < MAGNITUDE_W; i++) begin
        partial[0][SQUARE_ROWS*k + 5][2*i] = magnitude[i];
        for (int j = i + 1; j < MAGNITUDE_W; j++)
          partial[0][SQUARE_ROWS*k + CROSS_ROW[i]][i+j+1] = magnitude[i] & magnitude[j];
      end
      partial[0][SQUARE_ROWS*k + 6] = negative ? (TOTAL_W'(magnitude) << 1) | TOTAL_W'(1) : '0;
    end

    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_at(l) / 3; g++) begin
        partial[l+1][2*g] = partial[l][3*g] ^ partial[l][3*g+1] ^ partial[l][3*g+2];
        partial[l+1][2*g+1] = ((partial[l][3*g] & partial[l][3*g+1]) | (partial[l][3*g] & partial[l][3*g+2])
                            | (partial[l][3*g+1] & partial[l][3*g+2])) << 1;
      end
      for (int r = 0; r < rows_at(l) % 3; r++)
        partial[l+1][2*(rows_at(l)/3) + r] = partial[l][3*(rows_at(l)/3) + r];
    end
  end

  dmap_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (residual_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_label <= residual_label;
    square_sum <= partial[LEVELS][0];
    square_carry <= partial[LEVELS][1];
  end

  // metric
  assign total = square_sum + square_carry;

  dmap_clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric_label <= square_label;
    lane_metric <= (|total[TOTAL_W-1:METRIC_W]) ? METRIC_MAX : total[METRIC_W-1:0];
  end

  if (LANE_BITS > 0) begin : g_lane_bits
    assign lane_label = {metric_label[CARRIED_W-1:4], LANE_BITS'(LANE), metric_label[3:0]};
  end else begin : g_carried
    assign lane_label = metric_label;
  end

  // The lane has no reset. Its valid flags follow srch_valid, which is low during a core reset, so
  // they have flushed after LANE_LAT cycles of reset.
  always_ff @(posedge clk) begin
    select_valid <= scored;
    residual_valid <= select_valid;
    square_valid <= residual_valid;
    lane_valid <= square_valid;
  end

endmodule
