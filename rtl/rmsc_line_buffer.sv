// Six stored lines in eight macros, read two words ahead of the input column.
module rmsc_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        frame_active,
  input  logic        column_shift,
  input  logic [12:0] column,
  input  logic [9:0]  pixel,
  input  logic [12:0] width,
  output logic [59:0] stored_column   // stored lines 0 (oldest) to 5 of the column
);

  // ACCESS SLOTS
  // Reads take even cycles and writes odd cycles, so no macro sees two
  // accesses in one cycle.
  logic odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
    end
  end

  // WORD POINTERS
  // The current word register holds the word of the next column to enter the
  // window, and the read pointer stays two words ahead of it. At a frame start
  // the pointer restarts without waiting for data, because the stored lines
  // of line 0 are never used.
  logic        word_done;
  logic        word_done_last;
  logic [10:0] read_word;
  logic [11:0] read_word_plus;
  logic        read_now;

  assign word_done      = column_shift & column[0];
  assign read_word_plus = {1'b0, read_word} + 12'd1;
  assign read_now       = frame_active & ~odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word      <= '0;
      word_done_last <= 1'b0;
    end else begin
      word_done_last <= word_done;
      if (frame_start) begin
        read_word <= 11'd2;
      end else if (word_done) begin
        read_word <= (read_word_plus == width[12:1]) ? 11'd0 : read_word_plus[10:0];
      end
    end
  end

  // WRITE WORD
  // The written word is the current word moved up by one line with the two
  // new pixels as line 5.
  logic [9:0]   even_pixel;
  logic [119:0] current_word;
  logic [119:0] write_data;
  logic [10:0]  write_word;
  logic         write_pending;
  logic         write_now;
  logic         word_bank_clk;

  assign write_now = write_pending & odd_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_pixel <= '0;
    end else if (column_shift & ~column[0]) begin
      even_pixel <= pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_done | (write_pending & ~write_now);
    end
  end

  // MACROS
  // Bank b holds columns 512 b to 512 b + 511, two columns a word.
  logic [7:0]        macro_ce;
  logic [7:0]        macro_addr;
  logic [7:0][119:0] macro_rdata;

  assign macro_addr = odd_cycle ? write_word[7:0] : read_word[7:0];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign macro_ce[bank] = odd_cycle ? (write_now & (write_word[10:8] == bank))
                                      : (read_now & (read_word[10:8] == bank));

    rmsc_lb_ram u_ram (
      .clk   (clk),
      .ce    (macro_ce[bank]),
      .we    (odd_cycle),
      .addr  (macro_addr),
      .wdata (write_data),
      .rdata (macro_rdata[bank])
    );
  end

  // PAIR REGISTERS
  // Read data is valid only in the cycle after the read, so it is taken into
  // the channel register of its macro pair then, or dropped. A word is kept
  // only when the current word moves on in the read cycle or the cycle after;
  // otherwise the word that it would replace is still needed.
  logic              land_valid;
  logic [1:0]        land_channel;
  logic              land_odd_bank;
  logic              capture;
  logic [1:0]        next_channel;
  logic [3:0][119:0] pair_word;

  assign capture = land_valid & (word_done | word_done_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid    <= 1'b0;
      land_channel  <= '0;
      land_odd_bank <= 1'b0;
      next_channel  <= '0;
    end else begin
      land_valid    <= read_now;
      land_channel  <= read_word[10:9];
      land_odd_bank <= read_word[8];
      if (capture) begin
        next_channel <= land_channel;
      end
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic         channel_load;
    logic         channel_clk;
    logic [119:0] channel_word;

    assign channel_load = capture & (land_channel == channel);

    rmsc_clock_gate u_gate (
      .clk       (clk),
      .enable    (channel_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (!rst_n) begin
        channel_word <= '0;
      end else begin
        channel_word <= land_odd_bank ? macro_rdata[2 * channel + 1] : macro_rdata[2 * channel];
      end
    end
  end

  assign pair_word = {g_channel[3].channel_word, g_channel[2].channel_word,
                      g_channel[1].channel_word, g_channel[0].channel_word};

  // BANK REGISTER AND WRITE REGISTER
  logic [119:0] next_word;

  always_comb begin
    case (next_channel)
      2'd0:    next_word = pair_word[0];
      2'd1:    next_word = pair_word[1];
      2'd2:    next_word = pair_word[2];
      default: next_word = pair_word[3];
    endcase
  end

  rmsc_clock_gate u_word_bank_gate (
    .clk       (clk),
    .enable    (word_done | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_bank_clk)
  );

  always_ff @(posedge word_bank_clk) begin
    if (!rst_n) begin
      current_word <= '0;
      write_data   <= '0;
      write_word   <= '0;
    end else begin
      current_word <= next_word;
      write_data   <= {pixel, even_pixel, current_word[119:20]};
      write_word   <= column[11:1];
    end
  end

  // COLUMN OUT
  // Line k of column parity p is at bits 20 k + 10 p.
  for (genvar line = 0; line < 6; line++) begin : g_line
    assign stored_column[10 * line +: 10] = column[0] ? current_word[20 * line + 10 +: 10]
                                                       : current_word[20 * line +: 10];
  end

endmodule
