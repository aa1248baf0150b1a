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

  logic             core_side_reset_n;
  logic             ring_clear_n;
  logic             request;
  logic             acknowledge_synced;
  logic             capture;
  logic [WIDTH-1:0] hold;
  logic             request_synced;
  logic             acknowledge;
  logic             take;

  // The handshake belongs to the ring reset alone. A core reset would change the held word or the capture enable
  // between clk edges while a transfer may still be taken, so the core end keeps running through it.
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n     (ring_reset_n),
    .test_mode   (test_mode),
    .sync_reset_n(core_side_reset_n)
  );

  // The ring end sees the core reset through a synchronizer, as a clear at ring_clk edges, because the ring node
  // samples the value at those edges. A status captured while the core reset is clearing it passes three stages, one
  // more than the clear, so it arrives while the clear holds the ring end, which acknowledges it without taking it.
  sync_2ff u_ring_clear_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (core_reset_n),
    .q      (ring_clear_n)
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
  sync_3ff u_request_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (request),
    .q      (request_synced)
  );

  assign take = ring_clear_n && (request_synced != acknowledge);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge <= 1'b0;
      ring_value <= '0;
    end else begin
      acknowledge <= request_synced;
      if (!ring_clear_n) begin
        ring_value <= '0;
      end else if (take) begin
        ring_value <= hold;
      end
    end
  end

endmodule
