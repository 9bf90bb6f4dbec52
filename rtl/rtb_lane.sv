// One beamforming lane. The controls computed for a read are delayed two
// cycles to meet the bank's read data, the sample pair is picked out of the
// word, interpolated and then scaled by the apodization weight of the read. A
// read without term_valid gives a product of exactly zero, because the read
// data is stale in that case.
module rtb_lane (
  input  logic               clk,
  input  logic               term_valid,
  input  logic               select_odd,
  input  logic [2:0]         fraction,
  input  logic [2:0]         read_index,
  input  logic [31:0]        read_data,
  input  logic [7:0][5:0]    weights,
  output logic signed [18:0] product
);

  // Controls, cycle A+1
  logic       valid_a1;
  logic       odd_a1;
  logic [2:0] fraction_a1;
  logic [7:0] weight_select_a1;

  always_ff @(posedge clk) begin
    valid_a1 <= term_valid;
    odd_a1 <= select_odd;
    fraction_a1 <= fraction;
    weight_select_a1 <= 8'b1 << read_index;
  end

  // Controls, cycle A+2, with the read data
  logic [5:0] weight_selected;
  logic       valid_a2;
  logic [5:0] weight_a2;

  always_comb begin
    weight_selected = '0;
    for (int k = 0; k < 8; k++)
      weight_selected = weight_selected | ({6{weight_select_a1[k]}} & weights[k]);
  end

  always_ff @(posedge clk) begin
    valid_a2 <= valid_a1;
    weight_a2 <= weight_selected;
  end

  // The pair select and the fraction each gate a full row of bits, so they
  // are registered twice and every copy serves half of the row. keep on the
  // blocks stops Yosys from merging the copies.
  logic [1:0] odd_near_a2;
  logic [1:0] odd_far_a2;
  logic [2:0] fraction_low_a2;
  logic [2:0] fraction_high_a2;

  // The pair select gates 10-bit rows twice over, so it has four copies.
  for (genvar k = 0; k < 2; k++) begin : pair_select
    (* keep *) always_ff @(posedge clk)
      odd_near_a2[k] <= odd_a1;

    (* keep *) always_ff @(posedge clk)
      odd_far_a2[k] <= odd_a1;
  end

  (* keep *) always_ff @(posedge clk)
    fraction_low_a2 <= fraction_a1;

  (* keep *) always_ff @(posedge clk)
    fraction_high_a2 <= fraction_a1;

  // Sample pair
  logic signed [9:0]  near;
  logic signed [9:0]  far;
  logic signed [10:0] step;

  assign near[4:0] = odd_near_a2[0] ? read_data[14:10] : read_data[4:0];
  assign near[9:5] = odd_near_a2[1] ? read_data[19:15] : read_data[9:5];
  assign far[4:0] = odd_far_a2[0] ? read_data[24:20] : read_data[14:10];
  assign far[9:5] = odd_far_a2[1] ? read_data[29:25] : read_data[19:15];
  assign step = far - near;

  // (8 - f) * near + f * far, formed as 8 * near + f * (far - near)
  logic signed [10:0] step_row;
  logic signed [13:0] blend;

  always_comb begin
    blend = 14'(near) <<< 3;
    for (int k = 0; k < 3; k++) begin
      step_row = {step[10:6] & {5{fraction_high_a2[k]}}, step[5:0] & {6{fraction_low_a2[k]}}};
      blend = blend + (14'(step_row) <<< k);
    end
  end

  // Interpolated sample, cycle A+3, with the weight in two copies as above
  logic signed [13:0] interpolated;
  logic [5:0]         weight_low_a3;
  logic [5:0]         weight_high_a3;

  always_ff @(posedge clk)
    interpolated <= valid_a2 ? blend : '0;

  (* keep *) always_ff @(posedge clk)
    weight_low_a3 <= weight_a2;

  (* keep *) always_ff @(posedge clk)
    weight_high_a3 <= weight_a2;

  // Weighted sample, cycle A+4
  logic signed [13:0] interpolated_row;
  logic signed [18:0] scaled;

  always_comb begin
    scaled = '0;
    for (int k = 0; k < 6; k++) begin
      interpolated_row = {interpolated[13:7] & {7{weight_high_a3[k]}}, interpolated[6:0] & {7{weight_low_a3[k]}}};
      scaled = scaled + (19'(interpolated_row) <<< k);
    end
  end

  always_ff @(posedge clk)
    product <= scaled;

endmodule
