// Mutant 17 seen through the gap stage. Bits 127:96 of the stage's input data may
// differ between the original and the mutant in every cycle but one with a valid word
// that is not a replay. Both copies share the gap memories' read data, which is sound
// because both drive the memories' write pins alike (asserted below).
module mutant17_gap (
  input logic         clk,
  input logic         reset_n,
  input logic         scan_en,
  input logic         replay_read,
  input logic [6:0]   replay_word,
  input logic         in_valid,
  input logic         in_replay,
  input logic [6:0]   in_word,
  input logic [1:0]   in_pass,
  input logic         in_gap_row,
  input logic [9:0]   in_row,
  input logic         in_sof,
  input logic         in_frame_end,
  input logic [127:0] in_data,
  input logic [31:0]  mutant_top,
  input logic [127:0] replay_data
);
  logic         valid [2];
  logic [6:0]   word [2];
  logic [159:0] pixels [2];
  logic [9:0]   row [2];
  logic         sof [2];
  logic         frame_end [2];
  logic         memory_write [2];
  logic [7:0]   memory_address [2];
  logic [63:0]  memory_data [2];

  always_comb begin
    if (in_valid && !in_replay) assume (mutant_top == in_data[127:96]);
  end

  for (genvar copy = 0; copy < 2; copy++) begin : copies
    pcc_gap_cut u_gap (
      .clk (clk), .reset_n (reset_n), .scan_en (scan_en), .replay_read (replay_read), .replay_word (replay_word),
      .in_valid (in_valid), .in_replay (in_replay), .in_word (in_word), .in_pass (in_pass), .in_gap_row (in_gap_row),
      .in_row (in_row), .in_sof (in_sof), .in_frame_end (in_frame_end),
      .in_data (copy == 0 ? in_data : {mutant_top, in_data[95:0]}),
      .out_valid (valid[copy]), .out_word (word[copy]), .out_pixels (pixels[copy]), .out_row (row[copy]),
      .out_sof (sof[copy]), .out_frame_end (frame_end[copy]),
      .replay_data_in (replay_data), .memory_write (memory_write[copy]), .memory_address (memory_address[copy]),
      .memory_data (memory_data[copy])
    );
  end

  logic [1:0] edges = 2'd0;
  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    assert (memory_write[0] == memory_write[1]);
    assert (!memory_write[0] || (memory_address[0] == memory_address[1] && memory_data[0] == memory_data[1]));
    if (edges >= 2'd2) begin
      assert (valid[0] == valid[1]);
      assert (!valid[0] || (word[0] == word[1] && pixels[0] == pixels[1] && row[0] == row[1] && sof[0] == sof[1]
                            && frame_end[0] == frame_end[1]));
    end
  end
endmodule
