// Stream, APB and reset rules of the pmi_engine ports
module pmi_tb_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         hold_in,
  input  logic [191:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [63:0]  m_axis_tdata,
  input  logic         m_axis_tlast,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output int           errors,
  output int           core_edges_out_of_reset,
  output int           apb_edges_out_of_reset
);

  // A reset falls asynchronously, so the outputs are checked a moment after the fall
  localparam real SETTLE_NS = 0.01;

  int limit_reported;

  initial begin
    errors = 0;
    limit_reported = 0;
    core_edges_out_of_reset = 0;
    apb_edges_out_of_reset = 0;
  end

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t checker: %s", $realtime, message);
    else if (limit_reported == 0) begin
      limit_reported = 1;
      $display("ERROR checker: further errors not shown");
    end
  endtask

  // Edges since each reset was released
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_edges_out_of_reset <= 0;
    else if (core_edges_out_of_reset < 1000000)
      core_edges_out_of_reset <= core_edges_out_of_reset + 1;
  end

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      apb_edges_out_of_reset <= 0;
    else if (apb_edges_out_of_reset < 1000000)
      apb_edges_out_of_reset <= apb_edges_out_of_reset + 1;
  end

  // The reset is low from time zero without a falling edge, and a flip-flop takes it at its
  // first clock edge, so the checks start at the second edge in reset.
  logic core_reset_seen = 1'b0;
  logic apb_reset_seen = 1'b0;
  int   core_reset_edges = 0;
  int   apb_reset_edges = 0;

  // Outputs at the reset's fall
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    #(SETTLE_NS);
    if (s_axis_tready !== 1'b0)
      report_error("s_axis_tready not low as core_rst_n falls");
    if (m_axis_tvalid !== 1'b0)
      report_error("m_axis_tvalid not low as core_rst_n falls");
  end

  always @(negedge apb_rst_n) begin
    apb_reset_seen = 1'b1;
    #(SETTLE_NS);
    if (apb_pready !== 1'b0)
      report_error("apb_pready not low as apb_rst_n falls");
  end

  // Core side, sampled at every edge
  logic        egress_held = 1'b0;
  logic [63:0] held_tdata;
  logic        held_tlast;
  logic        hold_sampled = 1'b0;
  logic        ingress_held = 1'b0;
  logic [194:0] held_beat;
  logic        previous_in_reset = 1'b1;

  always @(posedge core_clk) begin
    logic in_reset;
    logic taken;
    in_reset = (core_rst_n !== 1'b1) || (core_edges_out_of_reset < 2);
    if (core_rst_n === 1'b0 && core_reset_edges < 2) begin
      core_reset_edges++;
      core_reset_seen = (core_reset_edges == 2) || core_reset_seen;
    end

    // nothing accepted or offered in reset
    if (core_reset_seen && in_reset) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid high while the core is in reset");
    end

    // known values after reset
    if (core_reset_seen && !in_reset) begin
      if ($isunknown(s_axis_tready))
        report_error("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid))
        report_error("m_axis_tvalid unknown");
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast}))
        report_error("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
    end

    // an offered word stays, unchanged, until it is taken
    if (egress_held && !in_reset && !previous_in_reset) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid fell before the word was taken");
      else if (m_axis_tdata !== held_tdata || m_axis_tlast !== held_tlast)
        report_error($sformatf("egress word changed before it was taken: %h became %h",
                               held_tdata, m_axis_tdata));
    end

    // no new word in a cycle with hold_q high
    if (hold_sampled && !in_reset && !previous_in_reset && m_axis_tvalid === 1'b1 && !egress_held)
      report_error("a new egress word was offered while hold_q was high");

    // ingress closed in the cycle after a hold was sampled
    if (hold_sampled && !in_reset && s_axis_tready === 1'b1)
      report_error("s_axis_tready high while hold_q was high");

    // the testbench keeps its own beat until it is taken
    if (ingress_held && !in_reset && !previous_in_reset) begin
      if (s_axis_tvalid !== 1'b1 || {s_axis_tlast, s_axis_tuser, s_axis_tdata} !== held_beat)
        report_error("testbench dropped or changed an ingress beat before it was taken");
    end

    taken = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    egress_held = (m_axis_tvalid === 1'b1) && !taken && !in_reset;
    held_tdata = m_axis_tdata;
    held_tlast = m_axis_tlast;
    hold_sampled = (hold_in === 1'b1) && !in_reset;
    ingress_held = (s_axis_tvalid === 1'b1) && (s_axis_tready !== 1'b1) && !in_reset;
    held_beat = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    previous_in_reset = in_reset;
  end

  // APB side
  logic setup_seen = 1'b0;

  always @(posedge apb_clk) begin
    logic in_reset;
    in_reset = (apb_rst_n !== 1'b1) || (apb_edges_out_of_reset < 2);
    if (apb_rst_n === 1'b0 && apb_reset_edges < 2) begin
      apb_reset_edges++;
      apb_reset_seen = (apb_reset_edges == 2) || apb_reset_seen;
    end

    if (apb_reset_seen && in_reset && apb_pready !== 1'b0)
      report_error("apb_pready high while the register side is in reset");

    if (apb_reset_seen && !in_reset && apb_psel === 1'b1) begin
      if ($isunknown(apb_pready))
        report_error("apb_pready unknown");
      if (apb_penable === 1'b1 && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        report_error("apb_prdata or apb_pslverr unknown in the access phase");
      if (apb_penable === 1'b1 && setup_seen && apb_pready !== 1'b1)
        report_error("APB access took a wait state");
    end

    setup_seen = !in_reset && (apb_psel === 1'b1) && (apb_penable !== 1'b1);
  end

endmodule
