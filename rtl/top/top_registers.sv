module top_registers (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        first_word,
  input  logic        boundary,
  input  logic        in_progress,
  input  logic [15:0] pairs,
  output logic        loaded,
  output logic [7:0]  set_length,
  output logic [7:0]  set_wrap,
  output logic [15:0] data_set
);

  localparam logic [7:0] LENGTH_ADDRESS = 8'h00;
  localparam logic [7:0] WRAP_ADDRESS = 8'h01;
  localparam logic [7:0] START_LOW_ADDRESS = 8'h02;
  localparam logic [7:0] START_HIGH_ADDRESS = 8'h03;
  localparam logic [7:0] PAIRS_LOW_ADDRESS = 8'h04;
  localparam logic [7:0] PAIRS_HIGH_ADDRESS = 8'h05;
  localparam logic [7:0] STATUS_ADDRESS = 8'h06;
  localparam logic [7:0] NODE_ADDRESS = 8'h07;
  localparam logic [32:0] CONFIG_RESET = {1'b0, 16'h0000, 8'h00, 8'hFF};

  logic        write_valid;
  logic        write_next;
  logic [7:0]  address;
  logic [7:0]  write_data;
  logic [7:0]  read_data;
  logic [7:0]  length_register;
  logic [7:0]  wrap_register;
  logic [15:0] start_register;
  logic        start_flag;
  logic        ring_changed;
  logic        ring_change_next;
  logic        ring_launch;
  logic [32:0] core_value;
  logic        core_load;
  logic [17:0] status;
  logic [17:0] ring_status;
  logic        update_pending;
  logic        start_due;
  logic        start_held;
  logic [15:0] held_start;
  logic        flagged_load;
  logic        due_now;
  logic [15:0] start_value;
  logic        held_clk;
  logic        update_load;
  logic [32:0] update_value;
  logic        update_clk;
  logic        apply;
  logic        active_clk;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .node          (formatter_pkg::TOP_NODE),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .write_valid   (write_valid),
    .write_next    (write_next),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // writable registers, ring domain
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      length_register <= 8'hFF;
      wrap_register <= 8'h00;
      start_register <= 16'h0000;
      start_flag <= 1'b0;
    end else begin
      if (write_valid && address == LENGTH_ADDRESS) begin
        length_register <= write_data;
      end
      if (write_valid && address == WRAP_ADDRESS) begin
        wrap_register <= write_data;
      end
      if (write_valid && address == START_LOW_ADDRESS) begin
        start_register[7:0] <= write_data;
      end
      if (write_valid && address == START_HIGH_ADDRESS) begin
        start_register[15:8] <= write_data;
      end
      if (write_valid && address == START_HIGH_ADDRESS) begin
        start_flag <= 1'b1;
      end else if (ring_launch) begin
        start_flag <= 1'b0;
      end
    end
  end

  assign ring_changed = write_valid && address[7:2] == 6'd0;
  assign ring_change_next = write_next && address[7:2] == 6'd0;

  always_comb begin
    case (address)
      LENGTH_ADDRESS:     read_data = length_register;
      WRAP_ADDRESS:       read_data = wrap_register;
      START_LOW_ADDRESS:  read_data = start_register[7:0];
      START_HIGH_ADDRESS: read_data = start_register[15:8];
      PAIRS_LOW_ADDRESS:  read_data = ring_status[7:0];
      PAIRS_HIGH_ADDRESS: read_data = ring_status[15:8];
      STATUS_ADDRESS:     read_data = {6'd0, ring_status[17:16]};
      NODE_ADDRESS:       read_data = {5'd0, formatter_pkg::TOP_NODE};
      default:            read_data = 8'h00;
    endcase
  end

  config_crossing #(
    .WIDTH      (33),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_crossing (
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk         (clk),
    .core_reset_n(core_reset_n),
    .ring_value  ({start_flag, start_register, wrap_register, length_register}),
    .ring_changed(ring_changed),
    .ring_change_next(ring_change_next),
    .ring_launch (ring_launch),
    .core_value  (core_value),
    .core_load   (core_load),
    .core_loaded (loaded)
  );

  assign status = {in_progress, loaded, pairs};

  status_crossing #(.WIDTH(18)) u_status_crossing (
    .clk         (clk),
    .core_reset_n(core_reset_n),
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .test_mode   (test_mode),
    .core_value  (status),
    .ring_value  (ring_status)
  );

  // the port's first word and boundary arrive one cycle late, so the core copy is seen one cycle late as well
  clock_gate u_update_gate (
    .clk      (clk),
    .enable   (core_load),
    .scan_en  (scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      update_value <= CONFIG_RESET;
    end else begin
      update_value <= core_value;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      update_load <= 1'b0;
    end else begin
      update_load <= core_load;
    end
  end

  // a loaded update waits for the next set boundary
  assign apply = boundary & (update_pending | update_load);

  // a flagged start is kept until applied, so a later update without the flag cannot cancel it
  assign flagged_load = update_load & update_value[32];
  assign due_now = start_due | flagged_load;
  assign start_value = (flagged_load || !start_held) ? update_value[31:16] : held_start;

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (flagged_load),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_start <= '0;
    end else begin
      held_start <= update_value[31:16];
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      update_pending <= 1'b0;
      start_due <= 1'b1;
      start_held <= 1'b0;
      data_set <= '0;
    end else begin
      update_pending <= (update_pending | update_load) & ~boundary;
      start_due <= due_now & ~apply;
      start_held <= (start_held | flagged_load) & ~apply;
      if (apply && due_now) begin
        data_set <= start_value;
      end else if (first_word) begin
        data_set <= data_set + 16'd1;
      end
    end
  end

  // active configuration
  clock_gate u_active_gate (
    .clk      (clk),
    .enable   (apply),
    .scan_en  (scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      set_length <= 8'hFF;
      set_wrap <= 8'h00;
    end else begin
      set_length <= update_value[7:0];
      set_wrap <= update_value[15:8];
    end
  end

endmodule
