// Splat generator of one view

module viu_splat #(
  parameter int VIEW = 0
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             pixel_valid,
  input  logic [41:0]      pixel,
  input  logic [11:0]      column,
  /* verilator lint_off UNUSEDSIGNAL */
  // View 0 reads neither the step nor the fraction of the accumulator
  input  logic [28:0]      accumulator,
  input  logic [15:0]      factor_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]      depth_tolerance,

  output logic [3:0]       bank_valid,
  output logic [3:0][5:0]  bank_address,
  output logic [3:0][4:0]  bank_weight,
  output logic [3:0][11:0] bank_red,
  output logic [3:0][11:0] bank_green,
  output logic [3:0][11:0] bank_blue,
  output logic [11:0]      disparity,
  output logic [12:0]      disparity_low,
  output logic [12:0]      disparity_high
);

  // Window columns that a readout clears
  localparam logic signed [13:0] FIRST_TARGET = 14'sd128;
  localparam logic signed [13:0] LAST_TARGET = 14'sd3967;

  logic               disparity_over;
  logic [11:0]        clamped_disparity;
  logic               clamp_valid;
  logic [11:0]        clamp_disparity;
  logic [29:0]        clamp_colour;

  logic [7:0]         factor_value;
  logic               factor_valid;
  logic [7:0]         factor;
  logic [11:0]        factor_disparity;
  logic [29:0]        factor_colour;

  logic               shift_valid;
  logic [11:0]        shift;
  logic [11:0]        shift_disparity;
  logic [29:0]        shift_colour;

  logic signed [17:0] position;
  logic signed [13:0] target_column;
  logic               first_inside;
  logic               second_inside;
  logic               target_first_valid;
  logic               target_second_valid;
  logic [7:0]         target_first_column;
  logic [4:0]         target_first_weight;
  logic [3:0]         target_second_weight;
  logic [11:0]        target_disparity;
  logic [29:0]        target_colour;

  logic [7:0]         target_second_column;
  logic [5:0]         first_address;
  logic [4:0]         first_splat_weight;
  logic [3:0]         second_splat_weight;
  logic [11:0]        first_red;
  logic [11:0]        first_green;
  logic [11:0]        first_blue;
  logic [11:0]        second_red;
  logic [11:0]        second_green;
  logic [11:0]        second_blue;
  logic [11:0]        weight_disparity;
  logic [12:0]        weight_disparity_low;
  logic [12:0]        weight_disparity_high;

  logic [5:0]         second_address;
  logic [3:0]         first_hit;
  logic [3:0]         second_hit;

  // Products whose low bits are shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        shift_product;
  logic [13:0]        first_red_product;
  logic [13:0]        first_green_product;
  logic [13:0]        first_blue_product;
  logic [13:0]        second_red_product;
  logic [13:0]        second_green_product;
  logic [13:0]        second_blue_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clamp the disparity to 128 columns
  assign disparity_over = pixel[41:30] > 12'd2048;
  assign clamped_disparity = disparity_over ? 12'd2048 : pixel[41:30];

  always_ff @(posedge clock) begin
    if (reset) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clock) begin
    clamp_disparity <= clamped_disparity;
    clamp_colour <= pixel[29:0];
  end

  // Find the factor of the view
  // View 1 takes the factor at the column where view 0 sees the same scene point.
  if (VIEW == 0) begin : own_factor
    assign factor_value = accumulator[28] ? 8'd0 : ((accumulator[27:16] != 12'd0) ? 8'd255 : accumulator[15:8]);
  end else begin : scene_factor
    logic signed [21:0] step_high;
    logic signed [21:0] step_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] scene_accumulator;
    /* verilator lint_on UNUSEDSIGNAL */

    // Scale the step by each half of the disparity
    // Two 16 by 6 products fit the clamp stage where one 16 by 12 product would not. The clamp selects between
    // products rather than feeding them, which keeps it off the multiplier path: a clamped 2048 gives 32 K and 0.
    always_ff @(posedge clock) begin
      if (disparity_over) begin
        step_high <= 22'($signed({factor_step, 5'd0}));
        step_low <= 22'd0;
      end else begin
        step_high <= $signed(factor_step) * $signed({1'b0, pixel[41:36]});
        step_low <= $signed(factor_step) * $signed({1'b0, pixel[35:30]});
      end
    end

    // Add both products to the sixteen-fold accumulator
    assign scene_accumulator = 34'($signed({accumulator, 4'd0})) + 34'($signed({step_high, 6'd0})) + 34'(step_low);
    assign factor_value = scene_accumulator[33] ? 8'd0 : ((scene_accumulator[32:20] != 13'd0) ? 8'd255 :
                          scene_accumulator[19:12]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clock) begin
    factor <= factor_value;
    factor_disparity <= clamp_disparity;
    factor_colour <= clamp_colour;
  end

  // Scale the disparity by the factor
  assign shift_product = factor_disparity * factor;

  always_ff @(posedge clock) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= factor_valid;
    end
  end

  always_ff @(posedge clock) begin
    shift <= shift_product[19:8];
    shift_disparity <= factor_disparity;
    shift_colour <= factor_colour;
  end

  // Place the two targets and discard those outside the cleared columns
  // View 0 moves left by s0 and view 1 right by s1 = d - s0.
  if (VIEW == 0) begin : left_position
    assign position = $signed({2'd0, column, 4'd0}) - $signed({6'd0, shift});
  end else begin : right_position
    assign position = $signed({2'd0, column, 4'd0}) + $signed({6'd0, shift_disparity}) - $signed({6'd0, shift});
  end

  assign target_column = position[17:4];
  assign first_inside = (target_column >= FIRST_TARGET) && (target_column <= LAST_TARGET);
  assign second_inside = (position[3:0] != 4'd0) && (target_column >= FIRST_TARGET - 14'sd1) &&
                         (target_column <= LAST_TARGET - 14'sd1);

  always_ff @(posedge clock) begin
    if (reset) begin
      target_first_valid <= 1'b0;
      target_second_valid <= 1'b0;
    end else begin
      target_first_valid <= shift_valid && first_inside;
      target_second_valid <= shift_valid && second_inside;
    end
  end

  always_ff @(posedge clock) begin
    target_first_column <= target_column[7:0];
    target_first_weight <= 5'd16 - {1'b0, position[3:0]};
    target_second_weight <= position[3:0];
    target_disparity <= shift_disparity;
    target_colour <= shift_colour;
  end

  // Weight the colours
  assign first_red_product = target_first_weight * target_colour[9:0];
  assign first_green_product = target_first_weight * target_colour[19:10];
  assign first_blue_product = target_first_weight * target_colour[29:20];
  assign second_red_product = target_second_weight * target_colour[9:0];
  assign second_green_product = target_second_weight * target_colour[19:10];
  assign second_blue_product = target_second_weight * target_colour[29:20];

  // Decode the bank of each target here, a stage ahead of the crossbar
  // Each bank's select then starts at a register of its own, rather than at a two-bit compare that fans out to the
  // 47 select inputs of every bank on the far side of the band.
  assign target_second_column = target_first_column + 8'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      first_hit <= 4'd0;
      second_hit <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        first_hit[bank] <= target_first_valid && (target_first_column[1:0] == 2'(bank));
        second_hit[bank] <= target_second_valid && (target_second_column[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clock) begin
    first_address <= target_first_column[7:2];
    second_address <= target_second_column[7:2];
    first_splat_weight <= target_first_weight;
    second_splat_weight <= target_second_weight;
    first_red <= first_red_product[13:2];
    first_green <= first_green_product[13:2];
    first_blue <= first_blue_product[13:2];
    second_red <= second_red_product[13:2];
    second_green <= second_green_product[13:2];
    second_blue <= second_blue_product[13:2];
    weight_disparity <= target_disparity;
    weight_disparity_low <= {1'b0, target_disparity} - {1'b0, depth_tolerance};
    weight_disparity_high <= {1'b0, target_disparity} + {1'b0, depth_tolerance};
  end

  // Route each target to the bank of its column
  // The two targets are adjacent columns, so no bank ever gets both.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_valid[bank] = first_hit[bank] || second_hit[bank];
      bank_address[bank] = first_hit[bank] ? first_address : second_address;
      bank_weight[bank] = first_hit[bank] ? first_splat_weight : {1'b0, second_splat_weight};
      bank_red[bank] = first_hit[bank] ? first_red : second_red;
      bank_green[bank] = first_hit[bank] ? first_green : second_green;
      bank_blue[bank] = first_hit[bank] ? first_blue : second_blue;
    end
  end

  // Give the banks the disparity and its tolerance bounds
  // The bounds are registered here, so that the bank's held registers at the far end of the band take no adder.
  // The tolerance changes only at a frame start, when no pixel is in this pipeline.
  assign disparity = weight_disparity;
  assign disparity_low = weight_disparity_low;
  assign disparity_high = weight_disparity_high;

endmodule
