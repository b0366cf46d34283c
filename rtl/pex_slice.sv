// Data slice

module pex_slice
  import pex_pkg::*;
#(
  // The slice number only names the instance, every slice is the same
  /* verilator lint_off UNUSEDPARAM */
  parameter int SLICE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Return words, sampled at edge 0 when rd_fire is high
  input  logic                 rd_fire,
  input  logic [127:0]         rd_data,
  input  logic [15:0]          rd_ecc,

  // Shadow read, from registers loaded at edge 2; the bank's macros capture
  // the row at edge 3
  input  logic                 shadow_rd_valid,
  input  logic [1:0]           shadow_rd_bank,
  input  logic [ROW_BITS-1:0]  shadow_rd_row,

  // Check results, registered at edge 5. mismatch_mask is zero unless a
  // shadow read went with the return, the ECC flags are zero without a return.
  output logic [15:0]          mismatch_mask,
  output logic [1:0]           ecc_single,
  output logic [1:0]           ecc_double,

  // Write line, one push per cycle at most; wr_index [1:0] is the bank and
  // [9:2] the row
  input  logic                 wr_push,
  input  logic [OFFSET_BITS-1:0] wr_index,
  input  logic [127:0]         wr_data,

  // Write output stage. The incoming word is wr_data with its ECC in the
  // same cycle. out_load_main loads the main register from the incoming word,
  // or from the skid register when out_main_from_skid is high. out_load_skid
  // loads the skid register from the incoming word.
  input  logic                 out_load_main,
  input  logic                 out_main_from_skid,
  input  logic                 out_load_skid,
  output logic [127:0]         out_data,
  output logic [15:0]          out_ecc,

  // Shadow write queue. sq_room is a register. When it is high in cycle t,
  // a push in cycle t and another in cycle t+1 are both taken, whatever the
  // queue drains, so a decision made one cycle ahead on sq_room is safe.
  // sq_valid and sq_index describe every entry held after the last edge.
  output logic                 sq_room,
  output logic [3:0]           sq_valid,
  output logic [3:0][OFFSET_BITS-1:0] sq_index
);

  // Code position of each data bit, skipping the check-bit positions
  function automatic logic [447:0] data_positions();
    logic [447:0] positions;
    int position;
    position = 2;
    for (int j = 0; j < 64; j++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      positions[7*j +: 7] = 7'(position);
    end
    return positions;
  endfunction

  localparam logic [447:0] POSITION = data_positions();

  // Check bits of one data word
  function automatic logic [6:0] check_bits(input logic [63:0] word);
    logic [6:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      check = check ^ (POSITION[7*j +: 7] & {7{word[j]}});
    end
    return check;
  endfunction

  // Data bits at code positions of even weight
  function automatic logic [63:0] even_bits();
    logic [63:0] bits;
    for (int j = 0; j < 64; j++) begin
      bits[j] = ~^POSITION[7*j +: 7];
    end
    return bits;
  endfunction

  localparam logic [63:0] EVEN_BITS = even_bits();

  // ECC byte of one data word. Take the parity bit straight from the data bits
  // at even-weight positions, which is the same value (every other data bit
  // cancels against the check bits) and keeps it as shallow as a check bit.
  function automatic logic [7:0] ecc_byte(input logic [63:0] word);
    return {^(word & EVEN_BITS), check_bits(word)};
  endfunction

  // Return path

  logic       return_valid0;
  logic       return_valid1;
  logic       return_valid2;
  logic       return_valid3;

  logic       gclk_capture;
  logic       gclk_syndrome;
  logic       gclk_correct;
  logic       gclk_delay3;
  logic       gclk_delay4;

  logic [127:0]    capture_data;
  logic [15:0]     capture_ecc;
  logic [127:0]    syndrome_data;
  logic [1:0][6:0] syndrome;
  logic [1:0]      parity_odd;
  logic [127:0]    corrected_data;
  logic [127:0]    delay3_data;
  logic [127:0]    delay4_data;

  logic [127:0]    correct_next;
  logic [1:0]      single_next;
  logic [1:0]      double_next;
  logic [1:0]      single2;
  logic [1:0]      double2;
  logic [1:0]      single3;
  logic [1:0]      double3;
  logic [1:0]      single4;
  logic [1:0]      double4;

  // Track returns through the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid0 <= 1'b0;
      return_valid1 <= 1'b0;
      return_valid2 <= 1'b0;
      return_valid3 <= 1'b0;
    end else begin
      return_valid0 <= rd_fire;
      return_valid1 <= return_valid0;
      return_valid2 <= return_valid1;
      return_valid3 <= return_valid2;
    end
  end

  pex_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (rd_fire | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_capture)
  );

  pex_clock_gate u_gate_syndrome (
    .clk         (clk),
    .enable      (return_valid0 | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_syndrome)
  );

  pex_clock_gate u_gate_correct (
    .clk         (clk),
    .enable      (return_valid1 | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_correct)
  );

  pex_clock_gate u_gate_delay3 (
    .clk         (clk),
    .enable      (return_valid2 | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_delay3)
  );

  pex_clock_gate u_gate_delay4 (
    .clk         (clk),
    .enable      (return_valid3 | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_delay4)
  );

  // Capture the pins at edge 0
  always_ff @(posedge gclk_capture) begin
    capture_data <= rd_data;
    capture_ecc <= rd_ecc;
  end

  // Register the syndromes and parity at edge 1
  always_ff @(posedge gclk_syndrome) begin
    syndrome_data <= capture_data;
    for (int w = 0; w < 2; w++) begin
      syndrome[w] <= check_bits(capture_data[64*w +: 64]) ^ capture_ecc[8*w +: 7];
      parity_odd[w] <= ^capture_data[64*w +: 64] ^ ^capture_ecc[8*w +: 8];
    end
  end

  // Classify each word and flip the bit that the syndrome points to. A
  // syndrome of 72 or more points outside the code and counts as double.
  always_comb begin
    logic [6:0] word_syndrome;
    logic       outside;
    for (int w = 0; w < 2; w++) begin
      word_syndrome = syndrome[w];
      outside = word_syndrome >= 7'd72;
      for (int j = 0; j < 64; j++) begin
        correct_next[64*w + j] = syndrome_data[64*w + j] ^ (parity_odd[w] && word_syndrome == POSITION[7*j +: 7]);
      end
      single_next[w] = parity_odd[w] && !outside;
      double_next[w] = parity_odd[w] ? outside : (|word_syndrome);
    end
  end

  // Register the corrected words at edge 2
  always_ff @(posedge gclk_correct) begin
    corrected_data <= correct_next;
  end

  // Delay the words to edge 4
  always_ff @(posedge gclk_delay3) begin
    delay3_data <= corrected_data;
  end

  always_ff @(posedge gclk_delay4) begin
    delay4_data <= delay3_data;
  end

  // Carry the flags to edge 4
  always_ff @(posedge clk) begin
    if (reset) begin
      single2 <= '0;
      double2 <= '0;
      single3 <= '0;
      double3 <= '0;
      single4 <= '0;
      double4 <= '0;
    end else begin
      single2 <= return_valid1 ? single_next : 2'b00;
      double2 <= return_valid1 ? double_next : 2'b00;
      single3 <= single2;
      double3 <= double2;
      single4 <= single3;
      double4 <= double3;
    end
  end

  // Shadow write queue

  logic [3:0]                         queue_valid;
  logic [3:0][OFFSET_BITS-1:0]        queue_index;
  logic [3:0][127:0]                  queue_data;
  logic [1:0]                         queue_head;
  logic [1:0]                         queue_tail;
  logic [3:0]                         queue_gclk;
  logic [3:0]                         queue_valid_next;
  logic [2:0]                         queue_count_next;

  logic [OFFSET_BITS-1:0] head_index;
  logic [127:0]           head_data;
  logic                   head_valid;
  logic [1:0]             head_bank;
  logic [1:0]             second;
  logic                   second_valid;
  logic                   head_load;
  logic                   gclk_head;
  logic                   drain;

  // Load each entry on its own gated clock
  for (genvar i = 0; i < 4; i++) begin : g_entry
    pex_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((wr_push && queue_tail == 2'(i)) | reset),
      .test_enable (scan_en),
      .gated_clk   (queue_gclk[i])
    );

    logic [OFFSET_BITS-1:0] entry_index;
    logic [127:0]           entry_data;

    always_ff @(posedge queue_gclk[i]) begin
      entry_index <= wr_index;
      entry_data <= wr_data;
    end

    assign queue_index[i] = entry_index;
    assign queue_data[i] = entry_data;
  end

  // Copy the head entry into its own registers, so the macros' write row and
  // data come straight from flip-flops. The copy takes the entry behind the head
  // when the head moves on, or the push when that entry is empty, which is also
  // where a push into an empty queue lands.
  assign second = queue_head + 2'd1;
  assign second_valid = queue_valid[second];
  assign head_load = drain || (wr_push && !head_valid);
  assign head_bank = head_index[1:0];

  pex_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_head)
  );

  always_ff @(posedge gclk_head) begin
    head_index <= second_valid ? queue_index[second] : wr_index;
    head_data <= second_valid ? queue_data[second] : wr_data;
  end

  // Drain the head unless its bank is read in this cycle
  assign drain = head_valid && !(shadow_rd_valid && shadow_rd_bank == head_bank);

  // Update the entry flags
  always_comb begin
    queue_valid_next = queue_valid;
    if (drain) begin
      queue_valid_next[queue_head] = 1'b0;
    end
    if (wr_push) begin
      queue_valid_next[queue_tail] = 1'b1;
    end
    queue_count_next = '0;
    for (int i = 0; i < 4; i++) begin
      queue_count_next = queue_count_next + 3'(queue_valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      head_valid <= 1'b0;
      sq_room <= 1'b1;
    end else begin
      queue_valid <= queue_valid_next;
      queue_head <= queue_head + 2'(drain);
      queue_tail <= queue_tail + 2'(wr_push);
      head_valid <= queue_valid_next[queue_head + 2'(drain)];
      sq_room <= queue_count_next <= 3'd2;
    end
  end

  assign sq_valid = queue_valid;
  assign sq_index = queue_index;

  // Check that the room flag keeps every push in the queue
  always_ff @(posedge clk) begin
    if (!reset) begin
      queue_overflow : assert (!(wr_push && queue_valid[queue_tail]));
    end
  end

  // Check that the head register matches the head entry
  always_ff @(posedge clk) begin
    if (!reset) begin
      head_copy : assert (head_valid == queue_valid[queue_head]
                          && (!head_valid || (head_index == queue_index[queue_head]
                                              && head_data == queue_data[queue_head])));
    end
  end

  // Shadow macros

  logic [3:0][127:0] bank_data;

  // Give each bank its own access: the read bank takes the read row, the
  // head's bank the write row
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    pex_sram_256x128 u_shadow (
      .clk          (clk),
      .read_enable  (shadow_rd_valid && shadow_rd_bank == 2'(b)),
      .read_row     (shadow_rd_row),
      .read_data    (bank_data[b]),
      .write_enable (drain && head_bank == 2'(b)),
      .write_row    (head_index[OFFSET_BITS-1:2]),
      .write_data   (head_data)
    );
  end

  // Bank mux and compare

  logic         shadow_valid3;
  logic [1:0]   shadow_bank3;
  logic         shadow_valid4;
  logic         gclk_shadow;
  logic [127:0] shadow4_data;
  logic [15:0]  byte_differs;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_valid3 <= 1'b0;
      shadow_bank3 <= '0;
      shadow_valid4 <= 1'b0;
    end else begin
      shadow_valid3 <= shadow_rd_valid;
      shadow_bank3 <= shadow_rd_bank;
      shadow_valid4 <= shadow_valid3;
    end
  end

  pex_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (shadow_valid3 | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_shadow)
  );

  // Select the read bank at edge 4
  always_ff @(posedge gclk_shadow) begin
    shadow4_data <= bank_data[shadow_bank3];
  end

  // Compare byte by byte
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_differs[k] = delay4_data[8*k +: 8] != shadow4_data[8*k +: 8];
    end
  end

  // Register the results at edge 5
  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_mask <= '0;
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      mismatch_mask <= shadow_valid4 ? byte_differs : 16'h0000;
      ecc_single <= single4;
      ecc_double <= double4;
    end
  end

  // Write output stage

  logic [15:0]  incoming_ecc;
  logic         gclk_main;
  logic         gclk_skid;
  logic [127:0] skid_data;
  logic [15:0]  skid_ecc;

  // Encode both write words
  assign incoming_ecc = {ecc_byte(wr_data[127:64]), ecc_byte(wr_data[63:0])};

  pex_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (out_load_main | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_main)
  );

  pex_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (out_load_skid | reset),
    .test_enable (scan_en),
    .gated_clk   (gclk_skid)
  );

  always_ff @(posedge gclk_main) begin
    out_data <= out_main_from_skid ? skid_data : wr_data;
    out_ecc <= out_main_from_skid ? skid_ecc : incoming_ecc;
  end

  always_ff @(posedge gclk_skid) begin
    skid_data <= wr_data;
    skid_ecc <= incoming_ecc;
  end

endmodule
