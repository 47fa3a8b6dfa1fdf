// Registers on APB and the two handshakes into core_clk. The core asks
// for a configuration snapshot with a four-phase request, and the APB side
// copies CTRL and THRESH into a shadow that the core side samples once the
// acknowledge arrives. STATUS and PERF travel the other way in a four-phase
// loop that repeats without pause, each word held by its sender while the
// request is up, so only the request and acknowledge levels are synchronized.
module pmi_regs #(
  parameter int LANES = 4
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_apb_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Register bits above the widest field are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        cfg_rank2,
  output logic [19:0] cfg_thresh,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] status_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] perf_word
);

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PERF   = 12'h010;
  localparam logic [11:0] ADDR_PARAMS = 12'h014;
  localparam logic [31:0] BLOCK_ID    = 32'h504D_4901;

  localparam logic        CTRL_RESET   = 1'b1;
  localparam logic [19:0] THRESH_RESET = 20'h00040;

  // apb_clk side
  logic        ready_q;
  logic        ctrl_rank2;
  logic [19:0] thresh;
  logic [18:0] status_copy;
  logic [11:0] perf_copy;
  logic        shadow_rank2;
  logic [19:0] shadow_thresh;
  logic        snap_req_sync;
  logic        snap_ack_q;
  logic        stat_req_sync;
  logic        stat_ack_q;

  // core_clk side
  logic        snap_req_q;
  logic        snap_ack_sync;
  logic        stat_req_q;
  logic        stat_ack_sync;
  logic [18:0] stat_hold;
  logic [11:0] perf_hold;
  logic [4:0]  settle_count;
  logic        settled;

  // access decode
  logic        setup_phase;
  logic        access_phase;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_thresh;
  logic        hit_status;
  logic        hit_perf;
  logic        hit_params;
  logic        read_error;
  logic        write_error;
  logic [31:0] read_value;
  logic [31:0] prdata_q;
  logic        pslverr_q;

  assign setup_phase  = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable;

  assign hit_id     = apb_paddr == ADDR_ID;
  assign hit_ctrl   = apb_paddr == ADDR_CTRL;
  assign hit_thresh = apb_paddr == ADDR_THRESH;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_perf   = apb_paddr == ADDR_PERF;
  assign hit_params = apb_paddr == ADDR_PARAMS;

  assign write_error = ~(hit_ctrl | hit_thresh);
  assign read_error  = ~(hit_id | hit_ctrl | hit_thresh | hit_status | hit_perf | hit_params)
                     | ((hit_status | hit_perf) & ~core_rst_apb_n);

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_ctrl) begin
      read_value[0] = ctrl_rank2;
    end
    if (hit_thresh) begin
      read_value[19:0] = thresh;
    end
    if (hit_status) begin
      read_value[18:0] = status_copy;
    end
    if (hit_perf) begin
      read_value[11:0] = perf_copy;
    end
    if (hit_params) begin
      read_value[3:0] = 4'(LANES);
    end
  end

  // Read data and the error flag are registered at the end of the setup
  // phase, because the APB pins leave only half the period to each side.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready_q   <= 1'b0;
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (setup_phase) begin
        pslverr_q <= apb_pwrite ? write_error : read_error;
        prdata_q  <= (apb_pwrite || read_error) ? 32'd0 : read_value;
      end else if (access_phase) begin
        pslverr_q <= 1'b0;
        prdata_q  <= 32'd0;
      end
    end
  end

  assign apb_pready  = apb_rst_n & ready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // CTRL and THRESH
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl_rank2 <= CTRL_RESET;
      thresh     <= THRESH_RESET;
    end else if (access_phase && apb_pwrite && ready_q) begin
      if (hit_ctrl) begin
        ctrl_rank2 <= apb_pwdata[0];
      end
      if (hit_thresh) begin
        thresh <= apb_pwdata[19:0];
      end
    end
  end

  // snapshot, apb side
  pmi_sync u_snap_req_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (snap_req_q),
    .q     (snap_req_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      snap_ack_q <= 1'b0;
    end else if (!snap_ack_q && snap_req_sync) begin
      snap_ack_q <= 1'b1;
    end else if (snap_ack_q && !snap_req_sync) begin
      snap_ack_q <= 1'b0;
    end
  end

  // The copy takes the register values from before this edge, so a write
  // finishing at the same edge goes to the next report.
  always_ff @(posedge apb_clk) begin
    if (apb_rst_n && !snap_ack_q && snap_req_sync) begin
      shadow_rank2  <= ctrl_rank2;
      shadow_thresh <= thresh;
    end
  end

  // status, apb side
  pmi_sync u_stat_req_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (stat_req_q),
    .q     (stat_req_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      stat_ack_q  <= 1'b0;
      status_copy <= 19'd0;
      perf_copy   <= 12'd0;
    end else begin
      if (!stat_ack_q && stat_req_sync) begin
        stat_ack_q  <= 1'b1;
        status_copy <= stat_hold;
        perf_copy   <= perf_hold;
      end else if (stat_ack_q && !stat_req_sync) begin
        stat_ack_q <= 1'b0;
      end
      if (!core_rst_apb_n) begin
        status_copy <= 19'd0;
        perf_copy   <= 12'd0;
      end
    end
  end

  // core side guard
  // A core reset can cut a request short while the APB side still has it in
  // its synchronizer. We keep both core-side handshakes idle for 31 cycles
  // after the reset (27.6 ns, over five apb_clk periods), so a late
  // acknowledge is seen before a new request starts and the held status word
  // never changes under an APB-side copy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = settle_count == 5'd31;

  // snapshot, core side
  pmi_sync u_snap_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_ack_q),
    .q     (snap_ack_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_req_q <= 1'b0;
      cfg_ack    <= 1'b0;
      cfg_rank2  <= CTRL_RESET;
      cfg_thresh <= THRESH_RESET;
    end else if (!snap_req_q) begin
      if (cfg_req && !snap_ack_sync && settled) begin
        snap_req_q <= 1'b1;
      end
    end else if (!cfg_ack) begin
      if (!cfg_req) begin
        snap_req_q <= 1'b0;
      end else if (snap_ack_sync) begin
        cfg_ack    <= 1'b1;
        cfg_rank2  <= shadow_rank2;
        cfg_thresh <= shadow_thresh;
      end
    end else if (!cfg_req) begin
      snap_req_q <= 1'b0;
      cfg_ack    <= 1'b0;
    end
  end

  // status, core side
  pmi_sync u_stat_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (stat_ack_q),
    .q     (stat_ack_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_req_q <= 1'b0;
    end else if (!stat_req_q) begin
      if (!stat_ack_sync && settled) begin
        stat_req_q <= 1'b1;
      end
    end else if (stat_ack_sync) begin
      stat_req_q <= 1'b0;
    end
  end

  // The held words change only as a request rises, never under a reset.
  always_ff @(posedge core_clk) begin
    if (!stat_req_q && !stat_ack_sync && settled && core_rst_n) begin
      stat_hold <= status_word[18:0];
      perf_hold <= perf_word;
    end
  end

endmodule
