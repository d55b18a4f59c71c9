// Accumulation bank engine

module viu_bank (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        test_mode,

  input  logic        splat_valid,
  input  logic [5:0]  splat_address,
  input  logic [11:0] splat_disparity,
  input  logic [12:0] splat_disparity_low,
  input  logic [12:0] splat_disparity_high,
  input  logic [4:0]  splat_weight,
  input  logic [11:0] splat_red,
  input  logic [11:0] splat_green,
  input  logic [11:0] splat_blue,

  input  logic        readout_valid,
  input  logic [5:0]  readout_address,

  output logic        read_valid,
  output logic [51:0] read_entry
);

  logic        request_splat;
  logic        request_readout;
  logic [5:0]  request_address;
  logic [11:0] held_disparity;
  logic [12:0] held_disparity_low;
  logic [12:0] held_disparity_high;
  logic [4:0]  held_weight;
  logic [11:0] held_red;
  logic [11:0] held_green;
  logic [11:0] held_blue;

  logic        merge_splat;
  logic        merge_readout;
  logic [5:0]  merge_address;
  logic        clear_next;
  logic        write_next;
  logic        pending_next;
  logic        written_next;
  logic        written_splat_next;
  logic [63:0] use_write_data;
  logic [63:0] use_read_data;

  logic [63:0] sram_read_data;
  logic [63:0] sram_write_data;
  logic [63:0] old_entry;
  logic [11:0] old_disparity;
  logic [6:0]  old_weight;
  logic [14:0] old_blue;
  logic [14:0] old_green;
  logic [14:0] old_red;
  logic        nearer;
  logic        farther;
  logic [7:0]  weight_sum;
  logic        merge_write;
  logic [11:0] nearest_disparity;
  logic [63:0] merged_entry;

  logic        write_enable;
  logic [5:0]  write_address;
  logic        write_clear;
  logic [63:0] write_data;

  logic        sweeping;
  logic [5:0]  sweep_address;

  logic        held_clock;
  logic        entry_clock;

  // Register the request that reads at the end of the next cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      request_splat <= 1'b0;
      request_readout <= 1'b0;
    end else begin
      request_splat <= splat_valid;
      request_readout <= readout_valid;
    end
  end

  always_ff @(posedge clock) begin
    request_address <= splat_valid ? splat_address : readout_address;
  end

  // Hold the splat through its read and merge cycles
  viu_clock_gate u_held_clock_gate (
    .clock       (clock),
    .enable      (splat_valid),
    .test_enable (scan_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_disparity <= splat_disparity;
    held_disparity_low <= splat_disparity_low;
    held_disparity_high <= splat_disparity_high;
    held_weight <= splat_weight;
    held_red <= splat_red;
    held_green <= splat_green;
    held_blue <= splat_blue;
  end

  // Access the register file
  // A clear leaves the last merged entry in the write register, because a splat read one edge later may still
  // need it, and zeroes the data at the macro instead.
  assign sram_write_data = write_data & {64{!write_clear}};

  viu_sram u_sram (
    .clock         (clock),
    .test_enable   (test_mode),
    .read_enable   (request_splat | request_readout),
    .read_address  (request_address),
    .read_data     (sram_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (sram_write_data)
  );

  // Compare the read address with the two writes that the read misses
  // The register file returns the old word for a write at the read edge, and the write at the next edge is
  // still being formed. The merge finds the data of both in the write register, because splats to one bank come
  // two cycles apart and a clear leaves the data alone.
  (* keep *)
  always_ff @(posedge clock) begin
    if (reset) begin
      merge_splat <= 1'b0;
      merge_readout <= 1'b0;
    end else begin
      merge_splat <= request_splat;
      merge_readout <= request_readout;
    end
  end

  always_ff @(posedge clock) begin
    merge_address <= request_address;
  end

  // Decode the forwarding selects a cycle ahead
  // The selects are registered from the next values of the write enable and clear, so that the write enable,
  // which the merge forms late in its cycle, never drives the 64 select loads in front of the merge.
  assign clear_next = sweeping || merge_readout;
  assign write_next = !reset && (clear_next || merge_write);
  assign pending_next = (request_address == merge_address) && write_next;
  assign written_next = (request_address == write_address) && write_enable;
  assign written_splat_next = written_next && !write_clear;

  // Register one copy of the selects and of the write register's load for each field of the entry
  // One select flop drove 29 loads behind an inverter and started the worst path. The copies carry keep, because
  // synthesis would otherwise merge equal registers back into one, and merge_splat carries it too. The load copies
  // follow merge_splat exactly, reset included, and each enables the clock gate of its own field of the write
  // register.
  for (genvar field = 0; field < 5; field++) begin : select_copy
    localparam int FieldLow = (field < 4) ? 15 * field : 52;
    localparam int FieldWidth = (field < 3) ? 15 : (field == 3) ? 7 : 12;

    logic use_write;
    logic use_read;
    logic load_write;
    logic write_clock;

    (* keep *)
    always_ff @(posedge clock) begin
      use_write <= pending_next ? !clear_next : written_splat_next;
      use_read <= !pending_next && !written_next;
    end

    (* keep *)
    always_ff @(posedge clock) begin
      if (reset) begin
        load_write <= 1'b0;
      end else begin
        load_write <= request_splat;
      end
    end

    assign use_write_data[FieldLow +: FieldWidth] = {FieldWidth{use_write}};
    assign use_read_data[FieldLow +: FieldWidth] = {FieldWidth{use_read}};

    // Load the field of the merged entry only in a splat's merge cycle
    viu_clock_gate u_write_clock_gate (
      .clock       (clock),
      .enable      (load_write),
      .test_enable (scan_enable),
      .gated_clock (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data[FieldLow +: FieldWidth] <= merged_entry[FieldLow +: FieldWidth];
    end
  end

  // Forward the entry
  // A clear that is still to land selects neither source, which gives an empty entry.
  assign old_entry = (write_data & use_write_data) | (sram_read_data & use_read_data);
  assign old_disparity = old_entry[63:52];
  assign old_weight = old_entry[51:45];
  assign old_blue = old_entry[44:30];
  assign old_green = old_entry[29:15];
  assign old_red = old_entry[14:0];

  // Test depth
  // An empty entry is all zeros, so accumulating into it gives the splat itself and needs no test of its own.
  assign nearer = $signed(held_disparity_low) > $signed({1'b0, old_disparity});
  assign farther = {1'b0, old_disparity} > held_disparity_high;
  assign weight_sum = {1'b0, old_weight} + {3'd0, held_weight};
  assign merge_write = merge_splat && (nearer || (!farther && !weight_sum[7]));

  // Merge the splat
  // A nearer splat is also the larger disparity, so the disparity field needs no replace select.
  assign nearest_disparity = (held_disparity > old_disparity) ? held_disparity : old_disparity;

  always_comb begin
    if (nearer) begin
      merged_entry = {nearest_disparity, 2'd0, held_weight, 3'd0, held_blue, 3'd0, held_green, 3'd0, held_red};
    end else begin
      merged_entry = {nearest_disparity, weight_sum[6:0], old_blue + {3'd0, held_blue}, old_green + {3'd0, held_green},
                      old_red + {3'd0, held_red}};
    end
  end

  // Register the write and the weight and sums for the readout
  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_enable <= sweeping || merge_readout || merge_write;
      read_valid <= merge_readout;
    end
  end

  always_ff @(posedge clock) begin
    write_address <= sweeping ? sweep_address : merge_address;
    write_clear <= sweeping || merge_readout;
  end

  // Load the readout entry only in a readout's merge cycle
  // The readout takes read_entry only with read_valid, so the entry may hold between readouts.
  viu_clock_gate u_entry_clock_gate (
    .clock       (clock),
    .enable      (merge_readout),
    .test_enable (scan_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    read_entry <= old_entry[51:0];
  end

  // Clear every entry after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweeping) begin
      sweeping <= sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'd1;
    end
  end

endmodule
