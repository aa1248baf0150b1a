// release 1.5 status crossing, whose ring end a core reset clears asynchronously
module status_crossing #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] core_value,
  output logic [WIDTH-1:0] ring_value
);

  logic             either_reset_n;
  logic             ring_side_reset_n;
  logic             core_side_reset_n;
  logic             request;
  logic             acknowledge_synced;
  logic             capture;
  logic [WIDTH-1:0] hold;
  logic             request_synced;
  logic             acknowledge;
  logic             take;

  assign either_reset_n = ring_reset_n & core_reset_n;

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n     (either_reset_n),
    .test_mode   (test_mode),
    .sync_reset_n(ring_side_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n     (either_reset_n),
    .test_mode   (test_mode),
    .sync_reset_n(core_side_reset_n)
  );

  // core side
  assign capture = request == acknowledge_synced;

  always_ff @(posedge clk or negedge core_side_reset_n) begin
    if (!core_side_reset_n) begin
      request <= 1'b0;
      hold <= '0;
    end else if (capture) begin
      request <= ~request;
      hold <= core_value;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk    (clk),
    .reset_n(core_side_reset_n),
    .d      (acknowledge),
    .q      (acknowledge_synced)
  );

  // ring side
  sync_2ff u_request_sync (
    .clk    (ring_clk),
    .reset_n(ring_side_reset_n),
    .d      (request),
    .q      (request_synced)
  );

  assign take = request_synced != acknowledge;

  always_ff @(posedge ring_clk or negedge ring_side_reset_n) begin
    if (!ring_side_reset_n) begin
      acknowledge <= 1'b0;
      ring_value <= '0;
    end else begin
      acknowledge <= request_synced;
      if (take) begin
        ring_value <= hold;
      end
    end
  end

endmodule
