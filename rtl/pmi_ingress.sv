// Estimate ingress. Each accepted 192-bit beat is held in the beat register
// and written into the estimate buffer as four 48-bit words, one a cycle, so a
// beat can be taken every four cycles. Vectors of 16 beats fill the two slots
// in turn, and a slot is reported full once its last word is written.
module pmi_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_q,
  input  logic         scan_en,

  input  logic [191:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         buf_wen,
  output logic [6:0]   buf_waddr,
  output logic [63:0]  buf_wdata,

  output logic [1:0]   slot_full,
  output logic [1:0]   slot_sb_last,
  output logic [1:0]   slot_rep_last,
  input  logic         slot_release,

  output logic         first_beat,
  output logic         framing_err
);

  logic         ready_q;
  logic         accept;
  logic         vector_end;

  logic         beat_clk;
  logic [191:0] beat_data;
  logic [3:0]   beat_index;
  logic         beat_slot;

  logic         writing;
  logic [1:0]   word;
  logic         writing_next;
  logic [1:0]   word_next;
  logic         fill_done;

  logic [3:0]   beat_count;
  logic         write_slot;
  logic         write_slot_next;
  logic         read_slot;
  logic [1:0]   slot_full_next;
  logic         report_open;

  // Only the AND with the reset and the hold follows the flop, because the
  // ready output has 400 ps of its cycle left for the stream switch.
  assign s_axis_tready = rst_n & ~hold_q & ready_q;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign vector_end    = beat_count == 4'd15;

  // beat register
  pmi_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= s_axis_tdata;
    beat_index <= beat_count;
    beat_slot  <= write_slot;
  end

  // word writer
  assign writing_next = accept | (writing & (word != 2'd3));
  assign word_next    = writing ? word + 2'd1 : 2'd0;
  assign fill_done    = writing & (word == 2'd3) & (beat_index == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      word    <= 2'd0;
    end else begin
      writing <= writing_next;
      word    <= word_next;
    end
  end

  assign buf_wen   = writing;
  assign buf_waddr = {beat_slot, beat_index, word};

  always_comb begin
    buf_wdata = 64'd0;
    case (word)
      2'd0: buf_wdata[47:0] = beat_data[47:0];
      2'd1: buf_wdata[47:0] = beat_data[95:48];
      2'd2: buf_wdata[47:0] = beat_data[143:96];
      default: buf_wdata[47:0] = beat_data[191:144];
    endcase
  end

  // slot state
  assign write_slot_next = (accept & vector_end) ? ~write_slot : write_slot;

  always_comb begin
    slot_full_next = slot_full;
    if (slot_release) begin
      slot_full_next[read_slot] = 1'b0;
    end
    if (fill_done) begin
      slot_full_next[beat_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= 4'd0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      slot_full     <= 2'b00;
      slot_sb_last  <= 2'b00;
      slot_rep_last <= 2'b00;
    end else begin
      beat_count <= accept ? beat_count + 4'd1 : beat_count;
      write_slot <= write_slot_next;
      read_slot  <= slot_release ? ~read_slot : read_slot;
      slot_full  <= slot_full_next;
      if (accept && vector_end) begin
        slot_sb_last[write_slot]  <= s_axis_tuser[0] | s_axis_tuser[1];
        slot_rep_last[write_slot] <= s_axis_tuser[1];
      end
    end
  end

  // ready for the next cycle
  // The beat register is free again at the edge that writes its last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (~writing_next | (word_next == 2'd3)) & ~slot_full_next[write_slot_next];
    end
  end

  // report start and framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_open <= 1'b0;
      first_beat  <= 1'b0;
      framing_err <= 1'b0;
    end else begin
      first_beat <= accept & ~report_open;
      if (accept) begin
        report_open <= ~(vector_end & s_axis_tuser[1]);
      end
      if (accept && (s_axis_tlast != vector_end)) begin
        framing_err <= 1'b1;
      end
    end
  end

endmodule
