// Band capture: packs eight raw samples into a ring word and writes it on the band clock.
// Sample k of a word sits in bits 4k+3:4k as {Q, I}, so the packer shifts new samples in from the top.
// The Gray pointer counts whole words written and moves one band cycle after the macro has taken the
// word, so the core never reads a word that is still being written.
module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  band_i,
  input  logic [1:0]  band_q,
  output logic        wr_en_even,
  output logic        wr_en_odd,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [10:0] wr_gray
);

  logic [3:0]  sample;
  logic [2:0]  slot;
  logic [27:0] packing;
  logic [10:0] word_index;
  logic [31:0] word_next;

  // Input flops
  always_ff @(posedge clk) begin
    sample <= {band_q, band_i};
  end

  assign word_next = {sample, packing};

  // Packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      packing <= '0;
    end else begin
      slot <= slot + 3'd1;
      packing <= word_next[31:4];
    end
  end

  // Ring write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_even <= 1'b0;
      wr_en_odd <= 1'b0;
      wr_data <= '0;
      word_index <= '0;
    end else begin
      wr_en_even <= (slot == 3'd7) & ~word_index[0];
      wr_en_odd <= (slot == 3'd7) & word_index[0];
      if (slot == 3'd7) begin
        wr_data <= word_next;
      end
      if (wr_en_even | wr_en_odd) begin
        word_index <= word_index + 11'd1;
      end
    end
  end

  assign wr_addr = word_index[10:1];

  // Gray pointer, one cycle behind the word index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= word_index ^ (word_index >> 1);
    end
  end

endmodule
