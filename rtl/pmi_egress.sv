// Report word FIFO and AXI4-Stream master of the egress.
// The write side belongs to the frozen pipeline, so its registers sit behind clock gates with
// !stall in the enable. The read side and the output register run on the free clock, so a word
// that has been offered stays valid and can be taken while the pipeline is stalled. A new word
// is loaded only at an edge where hold_in is low, so none appears in a cycle with hold_q high.
// The need flag asks for the stall early enough that a push never meets a full FIFO.
module pmi_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        hold_in,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        producing,

  output logic        need,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        word_taken_last
);

  localparam int DEPTH = 4;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;
  logic [PTR_BITS:0] occupancy;
  logic              empty;
  logic              full;
  logic              written;

  logic [DEPTH-1:0][64:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic                   write_clk;
  logic                   out_clk;

  logic        out_valid;
  logic        taken;
  logic        load;
  logic        need_next;

  assign occupancy = write_ptr - read_ptr;
  assign empty = occupancy == '0;
  assign full = occupancy == (PTR_BITS + 1)'(DEPTH);
  assign written = push & ~stall;

  // Write side
  pmi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (written | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    pmi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written & (write_ptr[PTR_BITS-1:0] == PTR_BITS'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk[j]) begin
      word <= {push_last, push_data};
    end

    assign entry[j] = word;
  end

  // Output register
  assign taken = out_valid & m_axis_tready;
  assign load = (~out_valid | taken) & ~empty & ~hold_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_ptr <= '0;
      word_taken_last <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & ~taken);
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      word_taken_last <= taken & m_axis_tlast;
    end
  end

  // The output word is cleared in reset, so tlast and tdata are known before the first word.
  pmi_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      {m_axis_tlast, m_axis_tdata} <= '0;
    end else begin
      {m_axis_tlast, m_axis_tdata} <= entry[read_ptr[PTR_BITS-1:0]];
    end
  end

  assign m_axis_tvalid = out_valid & rst_n;

  // Need flag
  // The stall acts at the edge after need is registered, so need is raised in the cycle whose
  // edge leaves the FIFO full. A word leaving at that edge is not counted, and a push held back
  // by the stall is counted as landing, which can only raise need a cycle early.
  assign need_next = producing & (full | ((occupancy == (PTR_BITS + 1)'(DEPTH - 1)) & push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= 1'b0;
    end else begin
      need <= need_next;
    end
  end

  push_fits : assert property (@(posedge clk) disable iff (!rst_n) written |-> !full);

endmodule
