// MDET tone buffer

module mdet_tone_buffer (
  input  logic         clk,
  input  logic         core_rst_n,

  // from the input register
  input  logic         in_valid,
  input  logic [117:0] in_record,
  output logic         buffer_full,

  // to the sequencer
  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [117:0] tone_record,
  output logic         tone_alone,
  output logic         buffer_empty
);

  // The head register H is what the sequencer sees. Tones read from the
  // SRAMs land in the read register R, which takes the SRAM output at every
  // edge because the read word holds until the next read. H and R form a
  // two-deep prefetch in front of the SRAM queue.
  logic         head_valid;
  logic [117:0] head_record;
  logic         head_alone;
  logic         read_valid;
  logic [117:0] read_record;
  logic         read_pending;

  // SRAM queue pointers, with a wrap bit so that 512 stored tones differ from none
  logic [9:0]   write_pointer;
  logic [9:0]   read_pointer;

  // tones held in H, R, an open read and the SRAMs
  logic [9:0]   stored_count;

  logic         stored_none;
  logic         queue_empty;
  logic         prefetch_room;
  logic         pop;
  logic         bypass;
  logic         head_hold;
  logic         head_free;
  logic         head_from_read;
  logic         head_from_input;
  logic         sram_write;
  logic         sram_read;
  logic         sram_enable;
  logic [8:0]   sram_address;
  logic [3:0][31:0] write_word;
  logic [3:0][31:0] read_word;
  logic [21:0]  in_marker;
  logic [21:0]  read_marker;

  assign stored_none = (stored_count == 10'd0);
  assign queue_empty = (write_pointer == read_pointer);

  // present the head, or the arriving tone when nothing is stored
  assign bypass = in_valid & stored_none;
  assign tone_valid = head_valid | bypass;
  assign tone_record = head_valid ? head_record : in_record;
  assign pop = tone_valid & tone_ready;
  assign buffer_empty = stored_none;

  // flag a tone that came in while no tone was stored
  assign tone_alone = bypass | (head_valid & head_alone);

  // flag the level at which one more tone fills the buffer
  // Waiting tones are the stored ones plus the one in the input register.
  // The input stage keeps tin_ready low at 512 from this flag.
  assign buffer_full = ~pop & (stored_count[9] | (&stored_count[8:0]) | ((stored_count == 10'd510) & in_valid));

  // arbitrate the single SRAM port
  // A write always wins because the input register is reloaded at the next
  // edge. A read needs a free cycle and room for its word in H or R.
  assign prefetch_room = ~((head_valid & read_valid) | (head_valid & read_pending) | (read_valid & read_pending));
  assign sram_write = in_valid & ~stored_none;
  assign sram_read = ~in_valid & ~queue_empty & prefetch_room;
  assign sram_enable = sram_write | sram_read;
  assign sram_address = sram_write ? write_pointer[8:0] : read_pointer[8:0];

  // refill the head
  assign head_hold = head_valid & ~pop;
  assign head_free = ~head_hold;
  assign head_from_read = head_free & read_valid;
  assign head_from_input = bypass & ~pop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_alone <= 1'b0;
      read_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      head_valid <= head_hold | head_from_read | head_from_input;
      if (head_from_read || head_from_input) begin
        head_alone <= head_from_input;
      end
      read_valid <= read_pending | (read_valid & head_hold);
      read_pending <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_read || head_from_input) begin
      if (read_valid) begin
        head_record <= read_record;
      end else begin
        head_record <= in_record;
      end
    end
  end

  // count and address the stored tones
  // The pop comes last, from the sequencer's take decision across the die,
  // so it only chooses between two counts made from the registers.
  logic [9:0] stored_count_up;
  logic [9:0] stored_count_down;
  logic [9:0] stored_count_next;

  assign stored_count_up = in_valid ? stored_count + 10'd1 : stored_count;
  assign stored_count_down = in_valid ? stored_count : stored_count - 10'd1;
  assign stored_count_next = pop ? stored_count_down : stored_count_up;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stored_count <= 10'd0;
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
    end else begin
      stored_count <= stored_count_next;
      write_pointer <= write_pointer + {9'd0, sram_write};
      read_pointer <= read_pointer + {9'd0, sram_read};
    end
  end

  // spread the markers over the four words
  assign in_marker = in_record[117:96];

  assign write_word[0] = {2'b00, in_marker[5:0], in_record[23:0]};
  assign write_word[1] = {2'b00, in_marker[11:6], in_record[47:24]};
  assign write_word[2] = {3'b000, in_marker[16:12], in_record[71:48]};
  assign write_word[3] = {3'b000, in_marker[21:17], in_record[95:72]};

  mdet_sram_512x32 u_ram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word[0]),
    .read_data  (read_word[0])
  );

  mdet_sram_512x32 u_ram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word[1]),
    .read_data  (read_word[1])
  );

  mdet_sram_512x32 u_ram2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word[2]),
    .read_data  (read_word[2])
  );

  mdet_sram_512x32 u_ram3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word[3]),
    .read_data  (read_word[3])
  );

  // take the read word straight into R
  assign read_marker = {read_word[3][28:24], read_word[2][28:24], read_word[1][29:24], read_word[0][29:24]};

  always_ff @(posedge clk) begin
    read_record <= {read_marker,
                    read_word[3][23:0],
                    read_word[2][23:0],
                    read_word[1][23:0],
                    read_word[0][23:0]};
  end

endmodule
