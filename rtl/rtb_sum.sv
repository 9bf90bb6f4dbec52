// Sum over the lanes and the eight reads of a point, rounded into one sample.
// The eight lane products of a read are added in a tree, the tree sums of the
// point are accumulated, and after the last read the 25-bit total is divided
// by 32 with rounding half to even.
module rtb_sum (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0][18:0]        products,
  input  logic                    first,
  input  logic                    last,
  output logic signed [19:0]      up_sample
);

  // Lane sum, cycle P+1
  logic signed [21:0] tree;
  logic signed [21:0] tree_q;
  logic               last_p1;

  always_comb begin
    tree = '0;
    for (int b = 0; b < 8; b++)
      tree = tree + 22'($signed(products[b]));
  end

  always_ff @(posedge clk)
    tree_q <= tree;

  // The last flags are reset, because a flag left set from power-up would load
  // up_sample at the first clock edge after reset.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      last_p1 <= 1'b0;
    else
      last_p1 <= last;

  // The first flag clears the accumulator feedback, a quarter of the bits from
  // each of four copies. keep on the blocks stops Yosys from merging them.
  logic [3:0] first_p1;

  for (genvar k = 0; k < 4; k++) begin : first_copy
    (* keep *) always_ff @(posedge clk)
      first_p1[k] <= first;
  end

  // Accumulator, cycle P+2
  logic signed [24:0] accumulator;
  logic [24:0]        feedback;

  assign feedback = {accumulator[24:18] & {7{~first_p1[3]}}, accumulator[17:12] & {6{~first_p1[2]}},
                     accumulator[11:6] & {6{~first_p1[1]}}, accumulator[5:0] & {6{~first_p1[0]}}};

  always_ff @(posedge clk)
    accumulator <= $signed(feedback) + 25'(tree_q);

  // The last flag loads up_sample in four groups of five bits, each from its
  // own copy, for the same reason
  logic [3:0] load_p2;

  for (genvar k = 0; k < 4; k++) begin : load_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        load_p2[k] <= 1'b0;
      else
        load_p2[k] <= last_p1;
  end

  // Round half to even: Q = S >>> 5, plus one above the half, or at the half
  // when Q is odd
  logic signed [19:0] quotient;
  logic               round_up;
  logic signed [19:0] rounded;

  assign quotient = accumulator[24:5];
  assign round_up = accumulator[4] && (accumulator[3:0] != 4'h0 || accumulator[5]);
  assign rounded = quotient + 20'(round_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_sample <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (load_p2[k])
          up_sample[5*k +: 5] <= rounded[5*k +: 5];
    end
  end

endmodule
