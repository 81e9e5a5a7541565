// Packs accepted sensor events into eight-slot words of the building bank's sensor
// segment. The word register is also the SRAM write data, so a full word is written
// in the next cycle while the following events already land in the slots it frees.
// The TLAST beat flushes the partial word and closes the segment, and sensor writes
// always win the bank, so this path never waits.
module snf_sensor_packer
  import snf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        beat_valid,
  input  logic [1:0]                  event_accept,
  input  logic [1:0][SOURCE_BITS-1:0] event_source,
  input  logic [2:0]                  slot_position,
  input  logic [7:0]                  word_index,
  input  logic                        step_end,
  input  logic                        list_swap,

  output logic                        write_valid,
  output logic [6:0]                  write_address,
  output logic [127:0]                write_data,

  output logic                        segment_done,
  output logic [7:0]                  segment_words
);

  // where the beat's events go
  logic                   first_write;
  logic                   second_write;
  logic [SOURCE_BITS-1:0] first_source;
  logic [2:0]             second_position;
  logic                   word_fills;
  logic                   word_overflows;
  logic                   partial_flush;

  assign first_write = beat_valid & (|event_accept);
  assign second_write = beat_valid & (&event_accept);
  assign first_source = event_accept[0] ? event_source[0] : event_source[1];
  assign second_position = slot_position + 3'd1;
  assign word_fills = (first_write & (slot_position == 3'd7)) | (second_write & (slot_position == 3'd6));
  assign word_overflows = second_write & (slot_position == 3'd7);
  assign partial_flush = beat_valid & step_end & ~word_fills & (first_write | (slot_position != 3'd0));

  // An event that falls past slot 7 waits here for one cycle and then takes slot 0
  // of the next word, when the full word has left.
  logic                   carry_valid;
  logic [SOURCE_BITS-1:0] carry_source;
  logic                   carry_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_flush <= 1'b0;
    end else begin
      carry_valid <= word_overflows;
      carry_flush <= word_overflows & step_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_overflows) begin
      carry_source <= event_source[1];
    end
  end

  // word register
  logic [7:0]                  slot_valid;
  logic [7:0][SOURCE_BITS-1:0] slot_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (first_write && slot_position == 3'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (second_write && !word_overflows && second_position == 3'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (carry_valid && i == 0) begin
          slot_valid[i] <= 1'b1;
        end else if (write_valid) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Sources of unfilled slots are zero, so the list holds no unknown bits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        slot_source[i] <= '0;
      end else if (first_write && slot_position == 3'(i)) begin
        slot_source[i] <= first_source;
      end else if (second_write && !word_overflows && second_position == 3'(i)) begin
        slot_source[i] <= event_source[1];
      end else if (carry_valid && i == 0) begin
        slot_source[i] <= carry_source;
      end else if (write_valid) begin
        slot_source[i] <= '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_data[16*i +: 16] = {slot_valid[i], 1'b0, slot_source[i]};
    end
  end

  // write request
  logic final_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      final_write <= 1'b0;
    end else begin
      write_valid <= word_fills | partial_flush | carry_flush;
      final_write <= (step_end & ~word_overflows & (word_fills | partial_flush)) | carry_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_flush) begin
      write_address <= write_address + 7'd1;
    end else if (beat_valid) begin
      write_address <= word_index[6:0];
    end
  end

  // segment state
  logic step_without_write;

  assign step_without_write = beat_valid & step_end & ~word_fills & ~partial_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
    end else if (list_swap) begin
      segment_done <= 1'b0;
    end else if ((write_valid && final_write) || step_without_write) begin
      segment_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_words <= 8'd0;
    end else if (list_swap) begin
      segment_words <= 8'd0;
    end else if (beat_valid && step_end) begin
      segment_words <= word_index + 8'(word_fills | partial_flush) + 8'(word_overflows);
    end
  end

endmodule
