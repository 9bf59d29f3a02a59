// Record ingress

module rp_ingress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         sweep_busy,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic         rec_start,
  input  logic         rec_end,
  input  logic [15:0]  rec_byte_en,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_start,
  output logic         beat_end,
  output logic [3:0]   beat_last,
  output logic         beat_bad,

  output logic         fifo_empty
);

  localparam int DEPTH = 128;
  localparam int SKID = 4;

  // Pin registers
  logic         pin_valid;
  logic         pin_ready;
  logic [127:0] pin_data;
  logic         pin_start;
  logic         pin_end;
  logic [15:0]  pin_byte_en;

  // Write side
  logic         in_record;
  logic         accept;
  logic         keep;
  logic         enables_full;
  logic         enables_run;
  logic         bad;
  logic [3:0]   last;
  logic [6:0]   write_pointer;
  logic [6:0]   side_in;
  logic [6:0]   side [DEPTH];
  logic         room;

  // Read side
  logic [7:0]   stored;
  logic [6:0]   read_pointer;
  logic         read_issue;
  logic         read_pending;
  logic         data_pending;
  logic [6:0]   side_read;
  logic [6:0]   side_data;
  logic [127:0] macro_data;
  logic [127:0] read_data;
  logic [2:0]   skid_count;
  logic [2:0]   skid_after_pop;
  logic [2:0]   in_flight;
  logic         pop;
  logic [6:0]   side_held;
  logic [134:0] skid [SKID];

  // Register every pin
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= rec_valid;
      pin_ready <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= rec_data;
    pin_start <= rec_start;
    pin_end <= rec_end;
    pin_byte_en <= rec_byte_en;
  end

  // Check the byte enables
  assign enables_full = &pin_byte_en;
  assign enables_run = pin_byte_en[0] & ((pin_byte_en & (pin_byte_en + 16'd1)) == 16'd0);
  assign bad = pin_end ? ~enables_run : ~enables_full;

  // Find the last valid byte
  always_comb begin
    last = 4'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (pin_byte_en[lane]) begin
        last = 4'(lane);
      end
    end
  end

  // Keep beats inside a record
  assign accept = pin_valid & pin_ready;
  assign keep = accept & (pin_start | in_record);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_record <= 1'b0;
    end else if (accept) begin
      if (pin_start) begin
        in_record <= ~pin_end;
      end else if (in_record) begin
        in_record <= ~pin_end;
      end
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 7'd0;
    end else if (keep) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Store the beat flags beside the data
  assign side_in = {bad, pin_end ? last : 4'd15, pin_end, pin_start};

  always_ff @(posedge clk) begin
    if (keep) begin
      side[write_pointer] <= side_in;
    end
  end

  rp_fifo_ram u_fifo_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (keep),
    .write_address (write_pointer),
    .write_data    (pin_data[63:0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (macro_data[63:0])
  );

  rp_fifo_ram u_fifo_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (keep),
    .write_address (write_pointer),
    .write_data    (pin_data[127:64]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (macro_data[127:64])
  );

  // Count stored beats
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stored <= 8'd0;
    end else begin
      stored <= stored + {7'd0, keep} - {7'd0, read_issue};
    end
  end

  // Offer room for the beat in the pin register
  // The beat taken at this edge is not yet visible, so one entry stays spare.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      room <= 1'b0;
    end else begin
      room <= (stored + {7'd0, keep}) <= 8'(DEPTH - 2);
    end
  end

  // Hold a local copy of the sweep flag
  // The scatter writer sits across the die from the record pins, so its flag is registered here to keep rec_ready a short path from flops.
  logic sweep_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_hold <= 1'b1;
    end else begin
      sweep_hold <= sweep_busy;
    end
  end

  assign rec_ready = room & ~core_reset & ~sweep_hold;

  // Issue a read while the skid has a free place
  assign in_flight = {2'd0, read_pending} + {2'd0, data_pending};
  assign read_issue = (stored != 8'd0) & ((skid_count + in_flight) < 3'(SKID));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read_issue};
      read_pending <= read_issue;
      data_pending <= read_pending;
    end
  end

  // Read the flag array with the macros
  assign side_read = side[read_pointer];

  always_ff @(posedge clk) begin
    if (read_issue) begin
      side_data <= side_read;
    end
  end

  // Register the macro output
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
      side_held <= side_data;
    end
  end

  // Shift the skid towards its head
  assign pop = beat_valid & beat_ready;
  assign skid_after_pop = skid_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 3'd0;
    end else begin
      skid_count <= skid_after_pop + {2'd0, data_pending};
    end
  end

  for (genvar slot = 0; slot < SKID; slot++) begin : g_skid
    logic [134:0] next_entry;

    if (slot < SKID - 1) begin : g_shift
      assign next_entry = skid[slot + 1];
    end else begin : g_tail
      assign next_entry = skid[slot];
    end

    always_ff @(posedge clk) begin
      if (data_pending && skid_after_pop == 3'(slot)) begin
        skid[slot] <= {side_held, read_data};
      end else if (pop) begin
        skid[slot] <= next_entry;
      end
    end
  end

  // Present the head entry
  assign beat_valid = skid_count != 3'd0;
  assign beat_data = skid[0][127:0];
  assign beat_start = skid[0][128];
  assign beat_end = skid[0][129];
  assign beat_last = skid[0][133:130];
  assign beat_bad = skid[0][134];

  assign fifo_empty = ~keep & (stored == 8'd0) & ~read_pending & ~data_pending & ~beat_valid;

endmodule
