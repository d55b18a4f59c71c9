// Input stage and timebase

module viu_input (
  input  logic        clock,
  input  logic        reset,

  input  logic        view0_valid,
  input  logic [41:0] view0_data,
  input  logic        view0_user,
  input  logic        view0_last,
  input  logic        view1_valid,
  input  logic [41:0] view1_data,
  input  logic        view1_last,

  input  logic [7:0]  factor_start,
  input  logic [15:0] factor_step,

  output logic        running,
  output logic        line_start,
  output logic        frame_line,
  output logic        frame_start,
  output logic [13:0] slot,
  output logic [12:0] delayed_column,
  output logic [28:0] accumulator,

  output logic        view0_pixel_valid,
  output logic [41:0] view0_pixel,
  output logic        view1_pixel_valid,
  output logic [41:0] view1_pixel,

  output logic [15:0] frame_count,
  output logic [15:0] off_slot_count,
  output logic [15:0] tlast_error_count,
  output logic [15:0] early_tuser_count
);

  // Last slot of the flush that follows the 8192 pixel slots
  localparam logic [13:0] LINE_END = 14'd8223;
  localparam logic [11:0] LAST_COLUMN = 12'd4095;

  logic        port0_valid;
  logic [41:0] port0_data;
  logic        port0_user;
  logic        port0_last;
  logic        port1_valid;
  logic [41:0] port1_data;
  logic        port1_last;

  logic [6:0]  sweep_count;
  logic        sweep_done;
  logic        waiting;
  logic        idle;
  logic        in_line;
  logic        flushing;
  logic        view0_slot;
  logic        view1_slot;
  logic        last_column;
  logic        start;
  logic        early_tuser;
  logic        take0;
  logic        take1;
  logic        view0_off_slot;
  logic        view1_off_slot;
  logic        tlast_error;
  logic [16:0] off_slot_total;

  // Register the ports
  always_ff @(posedge clock) begin
    if (reset) begin
      port0_valid <= 1'b0;
      port1_valid <= 1'b0;
    end else begin
      port0_valid <= view0_valid;
      port1_valid <= view1_valid;
    end
  end

  always_ff @(posedge clock) begin
    port0_data <= view0_data;
    port0_user <= view0_user;
    port0_last <= view0_last;
    port1_data <= view1_data;
    port1_last <= view1_last;
  end

  // Count out the clear sweep of the banks
  // Every bank engine leaves reset on the same edge and clears its 64 entries in 64 cycles, so this count ends
  // with the sweeps without gathering a done signal from eight channels across the block.
  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_count <= 7'd0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 7'd1;
    end
  end

  assign sweep_done = sweep_count[6];

  // Decode the slot of the pixels in the port registers
  // The slot counts port cycles from the first view 0 pixel of the line, which is slot 0 and arrives while idle.
  assign idle = !running;
  assign in_line = running && !slot[13];
  assign flushing = running && slot[13];
  assign view0_slot = in_line && !slot[0];
  assign view1_slot = in_line && slot[0];
  assign last_column = in_line && (slot[12:1] == LAST_COLUMN);

  // Take pixels in their slots
  // While the block waits for a frame start, the rest of a running line takes and counts nothing.
  assign start = idle && port0_valid && (!waiting || (port0_user && sweep_done));
  assign frame_start = start && port0_user;
  assign early_tuser = view0_slot && port0_valid && port0_user && !waiting;
  assign take0 = start || (view0_slot && port0_valid && !port0_user && !waiting);
  assign take1 = view1_slot && port1_valid && !waiting;

  // Check the protocol
  assign view0_off_slot = port0_valid && !waiting && (view1_slot || flushing);
  assign view1_off_slot = port1_valid && (start || (!waiting && (idle || view0_slot || flushing)));
  assign tlast_error = (take0 && (port0_last != last_column)) || (take1 && (port1_last != last_column));

  // Run the timebase
  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      waiting <= 1'b1;
      line_start <= 1'b0;
    end else begin
      line_start <= start;
      if (start) begin
        running <= 1'b1;
      end else if (running) begin
        running <= slot != LINE_END;
      end
      if (start) begin
        waiting <= 1'b0;
      end else if (early_tuser) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      slot <= 14'd1;
      frame_line <= port0_user;
    end else if (running) begin
      slot <= slot + 14'd1;
    end
  end

  // Give the splat position stages and the readout their column
  // In T + 5 and T + 6 of column j the timebase has moved on to column j + 2.
  assign delayed_column = slot[13:1] - 13'd2;

  // Capture the taken pixels
  always_ff @(posedge clock) begin
    if (reset) begin
      view0_pixel_valid <= 1'b0;
      view1_pixel_valid <= 1'b0;
    end else begin
      view0_pixel_valid <= take0;
      view1_pixel_valid <= take1;
    end
  end

  always_ff @(posedge clock) begin
    if (take0) begin
      view0_pixel <= port0_data;
    end
    if (take1) begin
      view1_pixel <= port1_data;
    end
  end

  // Accumulate the interpolation factor in the view 1 slot of each column
  always_ff @(posedge clock) begin
    if (view1_slot) begin
      if (line_start) begin
        accumulator <= {13'd0, factor_start, 8'd0};
      end else begin
        accumulator <= accumulator + {{13{factor_step[15]}}, factor_step};
      end
    end
  end

  // Count frames and protocol errors
  assign off_slot_total = {1'b0, off_slot_count} + {15'd0, view0_off_slot} + {15'd0, view1_off_slot};

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_count <= 16'd0;
      off_slot_count <= 16'd0;
      tlast_error_count <= 16'd0;
      early_tuser_count <= 16'd0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
      off_slot_count <= off_slot_total[16] ? 16'hFFFF : off_slot_total[15:0];
      if (tlast_error && (tlast_error_count != 16'hFFFF)) begin
        tlast_error_count <= tlast_error_count + 16'd1;
      end
      if (early_tuser && (early_tuser_count != 16'hFFFF)) begin
        early_tuser_count <= early_tuser_count + 16'd1;
      end
    end
  end

endmodule
