// release 1.6 configuration crossing, whose acknowledge passes three flops
module config_crossing #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic [WIDTH-1:0] ring_value,
  input  logic             ring_changed,
  input  logic             ring_change_next,
  output logic             ring_launch,
  output logic [WIDTH-1:0] core_value,
  output logic             core_load,
  output logic             core_loaded
);

  logic             ring_clear_n;
  logic             core_clear_n;
  logic             pending;
  logic             request;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;
  logic             request_synced;
  logic             acknowledge;
  logic             take;

  // Each end sees the other domain's reset through a synchronizer, as a clear at its own clock's edges, in every mode.
  // Registers that only the ring reset clears (the hold register, start flags) follow ring_launch, and core registers
  // that only rst_n clears sample core_load, core_loaded and the copy, so an asynchronous clear between edges would
  // reach them through paths of different delays in one cycle.
  sync_2ff u_ring_clear_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (core_reset_n),
    .q      (ring_clear_n)
  );

  sync_2ff u_core_clear_sync (
    .clk    (clk),
    .reset_n(core_reset_n),
    .d      (ring_reset_n),
    .q      (core_clear_n)
  );

  // ring side
  // pending comes out of either reset set, so every reset is followed by a full reload; nothing is launched while
  // the ring end is in reset or cleared, so the held word stays as it is through a reset. The reset pin gates the
  // launch as well, because during a reset the compare can rise before the clear's flop falls.
  assign ring_launch = ring_reset_n && ring_clear_n && pending && (request == acknowledge_synced);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else if (!ring_clear_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (ring_changed) begin
        pending <= 1'b1;
      end else if (ring_launch) begin
        pending <= 1'b0;
      end
      if (ring_launch) begin
        request <= ~request;
      end
    end
  end

  // The held word has no reset: a reset may meet a transfer in flight, whose load in the core must find the word
  // unchanged. Every reset is followed by a launch, which loads it before the core can take it.
  always_ff @(posedge ring_clk) begin
    if (ring_launch) begin
      hold <= ring_value;
    end
  end

  // A core reset clears the acknowledge at once, so its synchronizer has one stage more than the clear's and the
  // cleared acknowledge never starts a launch before the clear holds the ring end.
  sync_3ff u_acknowledge_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (acknowledge),
    .q      (acknowledge_synced)
  );

  // core side
  // A ring reset clears the request at once, so the request's synchronizer has one stage more than the clear's: the
  // core end is cleared at the same edge as the cleared request arrives or before it, and never loads because of it.
  sync_3ff u_request_sync (
    .clk    (clk),
    .reset_n(core_reset_n),
    .d      (request),
    .q      (request_synced)
  );

  assign take = core_clear_n && (request_synced != acknowledge);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      core_load <= 1'b0;
      core_loaded <= 1'b0;
    end else if (!core_clear_n) begin
      acknowledge <= 1'b0;
      core_load <= 1'b0;
      core_loaded <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      core_load <= take;
      if (take) begin
        core_loaded <= 1'b1;
      end
    end
  end

  // the copy itself keeps its value through a ring reset
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_value <= RESET_VALUE;
    end else if (take) begin
      core_value <= hold;
    end
  end

endmodule
