module group_registers
  import formatter_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_reset_n,
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                test_mode,
  input  logic [1:0]          group_id,
  input  logic [7:0]          ring_in,
  input  logic                ring_in_frame,
  output logic [7:0]          ring_out,
  output logic                ring_out_frame,
  input  logic [15:0]         pairs,
  output logic [LANES*16-1:0] core_seed,
  output logic                core_loaded
);

  localparam int SEED_BYTES = 2 * LANES;
  localparam logic [7:0] PAIRS_LOW = 8'h10;
  localparam logic [7:0] PAIRS_HIGH = 8'h11;
  localparam logic [7:0] NODE = 8'h12;

  logic                write_valid;
  logic                write_next;
  logic [7:0]          address;
  logic [7:0]          write_data;
  logic [7:0]          read_data;
  logic [LANES*16-1:0] seed;
  logic [7:0]          seed_byte;
  logic                seed_write;
  logic                seed_write_next;
  logic [15:0]         ring_pairs;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .node          ({1'b0, group_id}),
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

  // seed registers, low byte of lane k at 2k
  assign seed_write = write_valid && (address < 8'(SEED_BYTES));
  assign seed_write_next = write_next && (address < 8'(SEED_BYTES));

  // one enable per byte, because the shifted part-select write simulated wrongly above byte 8 once read by yosys
  for (genvar index = 0; index < SEED_BYTES; index++) begin : g_seed_byte
    always_ff @(posedge ring_clk or negedge ring_reset_n) begin
      if (!ring_reset_n) begin
        seed[8*index +: 8] <= SEED_RESET[8*(index%2) +: 8];
      end else if (seed_write && (address[3:0] == 4'(index))) begin
        seed[8*index +: 8] <= write_data;
      end
    end
  end

  always_comb begin
    seed_byte = 8'h00;
    for (int index = 0; index < SEED_BYTES; index++) begin
      if (address[3:0] == 4'(index)) begin
        seed_byte = seed[8*index +: 8];
      end
    end
  end

  always_comb begin
    if (address < 8'(SEED_BYTES)) begin
      read_data = seed_byte;
    end else if (address == PAIRS_LOW) begin
      read_data = ring_pairs[7:0];
    end else if (address == PAIRS_HIGH) begin
      read_data = ring_pairs[15:8];
    end else if (address == NODE) begin
      read_data = {6'd0, group_id};
    end else begin
      read_data = 8'h00;
    end
  end

  config_crossing #(
    .WIDTH      (LANES * 16),
    .RESET_VALUE({LANES{SEED_RESET}})
  ) u_config_crossing (
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .clk         (clk),
    .core_reset_n(core_reset_n),
    .ring_value  (seed),
    .ring_changed(seed_write),
    .ring_change_next(seed_write_next),
    .ring_launch (),
    .core_value  (core_seed),
    .core_load   (),
    .core_loaded (core_loaded)
  );

  status_crossing #(
    .WIDTH(16)
  ) u_status_crossing (
    .clk         (clk),
    .core_reset_n(core_reset_n),
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_reset_n),
    .test_mode   (test_mode),
    .core_value  (pairs),
    .ring_value  (ring_pairs)
  );

endmodule
