// Byte-lane mask rectification

// The start netlist already forms the old next state of every mismatch_mask and
// response_value bit. The patch keeps those nets and adds the masks as one gate
// stage at each register input, so the byte compares and the read mux stay as built.
// Register outputs arrive inverted, since every flip-flop of the block has QN only.
module bytelane_rectify (
  input  logic [63:0]      compare_next,
  input  logic [63:0]      read_next,
  input  logic [3:0][63:0] byte_mask_n,
  input  logic [3:0]       compare_stream_n,
  input  logic [15:0]      address_n,
  input  logic             decode_n,
  input  logic             reset_q_n,
  input  logic             rst_n,
  input  logic             scan_mode,
  output logic [63:0]      compare_masked,
  output logic [63:0]      read_masked
);

  logic [3:0][63:0] byte_mask;
  logic [3:0]       compare_stream;
  logic [15:0]      address;
  logic             reset;
  logic [63:0]      compare_mask;
  logic [63:0]      read_mask;
  logic             mask_read;

  assign byte_mask = ~byte_mask_n;
  assign compare_stream = ~compare_stream_n;
  assign address = ~address_n;
  assign reset = scan_mode ? ~rst_n : ~reset_q_n;

  // Select the compared stream's mask
  always_comb begin
    compare_mask = '0;
    for (int s = 0; s < 4; s++) begin
      if (compare_stream == 4'(s)) begin
        compare_mask = byte_mask[s];
      end
    end
  end

  // Clear the masked bytes at the mismatch_mask inputs
  assign compare_masked = compare_next & ~compare_mask;

  // Add the mask read-back as a leg beside the start's read mux. The start gives zero
  // for addresses 0x0080 to 0x0083, so an OR is enough.
  assign mask_read = !decode_n && !reset && address[15:2] == 14'h0020;
  assign read_mask = byte_mask[address[1:0]];
  assign read_masked = read_next | (mask_read ? read_mask : 64'd0);

endmodule
