module ring_node (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic [2:0] node,
  input  logic [7:0] ring_in,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out,
  output logic       ring_out_frame,
  output logic       write_valid,
  output logic       write_next,
  output logic [7:0] address,
  output logic [7:0] write_data,
  input  logic [7:0] read_data
);

  logic       address_next;
  logic       data_next;
  logic       selected;
  logic       writing;
  logic       node_match;
  logic       read_here;
  logic       write_here;

  // bits 6:3 of the first byte must be zero for any node to answer
  assign node_match = (ring_in[6:3] == 4'd0) && (ring_in[2:0] == node);
  assign read_here = data_next && !ring_in_frame && selected && !writing;
  assign write_here = data_next && !ring_in_frame && selected && writing;

  // packet position
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      address_next <= 1'b0;
      data_next <= 1'b0;
      selected <= 1'b0;
      writing <= 1'b0;
    end else begin
      address_next <= ring_in_frame;
      data_next <= address_next && !ring_in_frame;
      if (ring_in_frame) begin
        selected <= node_match;
        writing <= ring_in[7];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      address <= 8'd0;
    end else if (address_next && !ring_in_frame) begin
      address <= ring_in;
    end
  end

  // byte 2 of a write to this node is on ring_in, so write_valid rises at the next edge
  assign write_next = write_here;

  // ring stage
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out <= 8'd0;
      ring_out_frame <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      ring_out <= read_here ? read_data : ring_in;
      ring_out_frame <= ring_in_frame;
      write_valid <= write_here;
    end
  end

  // byte 2 of a write passes unchanged, so the output stage holds the value
  assign write_data = ring_out;

endmodule
