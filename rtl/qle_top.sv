// Top level of Oronoco-QLE with the stream pass-through, parser, tracking banks, statistics and registers.
module qle_top (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,

    input  logic [511:0] s_axis_tdata,
    input  logic [63:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [9:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    output logic [511:0] m_axis_tdata,
    output logic [63:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic [9:0]   m_axis_tuser,
    output logic         m_axis_tvalid,

    output logic [95:0]  rec_data,
    output logic         rec_valid,
    input  logic         rec_ready,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // RESETS
    logic core_reset_n;
    logic fabric_reset_n;

    qle_reset_synchronizer u_core_reset (
        .clock      (core_clk),
        .reset_pin_n(core_rst_n),
        .reset_n    (core_reset_n)
    );

    qle_reset_synchronizer u_fabric_reset (
        .clock      (fabric_clk),
        .reset_pin_n(fabric_rst_n),
        .reset_n    (fabric_reset_n)
    );

    // STAMP COUNTER
    logic [21:0] stamp;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n)
            stamp <= 22'd0;
        else
            stamp <= stamp + 22'd1;
    end

    // STREAM PIPELINE
    logic         ready;
    logic         ingress_valid;
    logic [511:0] ingress_data;
    logic [63:0]  ingress_keep;
    logic         ingress_last;
    logic [9:0]   ingress_user;
    logic         channel1_valid;
    logic [511:0] channel1_data;
    logic [63:0]  channel1_keep;
    logic         channel1_last;
    logic [9:0]   channel1_user;
    logic         channel2_valid;
    logic [511:0] channel2_data;
    logic [63:0]  channel2_keep;
    logic         channel2_last;
    logic [9:0]   channel2_user;
    logic         channel3_valid;
    logic [511:0] channel3_data;
    logic [63:0]  channel3_keep;
    logic         channel3_last;
    logic [9:0]   channel3_user;

    assign s_axis_tready = ready;

    qle_stream_stage u_stream_ingress (
        .clock    (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (s_axis_tvalid && ready),
        .in_data  (s_axis_tdata),
        .in_keep  (s_axis_tkeep),
        .in_last  (s_axis_tlast),
        .in_user  (s_axis_tuser),
        .out_valid(ingress_valid),
        .out_data (ingress_data),
        .out_keep (ingress_keep),
        .out_last (ingress_last),
        .out_user (ingress_user)
    );

    qle_stream_stage u_stream_channel1 (
        .clock    (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (ingress_valid),
        .in_data  (ingress_data),
        .in_keep  (ingress_keep),
        .in_last  (ingress_last),
        .in_user  (ingress_user),
        .out_valid(channel1_valid),
        .out_data (channel1_data),
        .out_keep (channel1_keep),
        .out_last (channel1_last),
        .out_user (channel1_user)
    );

    qle_stream_stage u_stream_channel2 (
        .clock    (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (channel1_valid),
        .in_data  (channel1_data),
        .in_keep  (channel1_keep),
        .in_last  (channel1_last),
        .in_user  (channel1_user),
        .out_valid(channel2_valid),
        .out_data (channel2_data),
        .out_keep (channel2_keep),
        .out_last (channel2_last),
        .out_user (channel2_user)
    );

    qle_stream_stage u_stream_channel3 (
        .clock    (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (channel2_valid),
        .in_data  (channel2_data),
        .in_keep  (channel2_keep),
        .in_last  (channel2_last),
        .in_user  (channel2_user),
        .out_valid(channel3_valid),
        .out_data (channel3_data),
        .out_keep (channel3_keep),
        .out_last (channel3_last),
        .out_user (channel3_user)
    );

    qle_stream_stage u_stream_egress (
        .clock    (core_clk),
        .rst_n    (core_reset_n),
        .scan_en  (scan_en),
        .in_valid (channel3_valid),
        .in_data  (channel3_data),
        .in_keep  (channel3_keep),
        .in_last  (channel3_last),
        .in_user  (channel3_user),
        .out_valid(m_axis_tvalid),
        .out_data (m_axis_tdata),
        .out_keep (m_axis_tkeep),
        .out_last (m_axis_tlast),
        .out_user (m_axis_tuser)
    );

    // PARSER
    logic [15:0] cfg_nvme_port;
    logic        head_valid;
    logic        head_kind;
    logic [25:0] head_key;
    logic [6:0]  head_namespace;
    logic [7:0]  head_opcode;
    logic [15:0] head_status;
    logic [21:0] head_stamp;
    logic        head_pop;
    logic [1:0]  count_walked;
    logic [1:0]  count_skipped;
    logic [1:0]  count_invalid;
    logic [1:0]  count_lost;
    logic [1:0]  count_overflow;
    logic [1:0]  count_events;

    // The stamp register is loaded at the edge that accepts the beat, so while the beat sits
    // in the ingress register the counter already shows that edge's stamp.
    qle_parser u_parser (
        .core_clk      (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .beat_valid    (ingress_valid),
        .beat_data     (ingress_data),
        .beat_keep     (ingress_keep),
        .beat_last     (ingress_last),
        .beat_user     (ingress_user),
        .beat_stamp    (stamp),
        .cfg_nvme_port (cfg_nvme_port),
        .head_valid    (head_valid),
        .head_kind     (head_kind),
        .head_key      (head_key),
        .head_namespace(head_namespace),
        .head_opcode   (head_opcode),
        .head_status   (head_status),
        .head_stamp    (head_stamp),
        .head_pop      (head_pop),
        .count_walked  (count_walked),
        .count_skipped (count_skipped),
        .count_invalid (count_invalid),
        .count_lost    (count_lost),
        .count_overflow(count_overflow),
        .count_events  (count_events)
    );

    // DISTRIBUTOR
    logic [3:0]  evt_valid;
    logic        evt_kind;
    logic [25:0] evt_key;
    logic [7:0]  evt_set;
    logic [21:0] evt_stamp;
    logic [6:0]  evt_namespace;
    logic [7:0]  evt_opcode;
    logic [15:0] evt_status;
    logic [3:0]  evt_credit;

    qle_distributor u_distributor (
        .clock         (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .stamp         (stamp),
        .head_valid    (head_valid),
        .head_kind     (head_kind),
        .head_key      (head_key),
        .head_namespace(head_namespace),
        .head_opcode   (head_opcode),
        .head_status   (head_status),
        .head_stamp    (head_stamp),
        .head_pop      (head_pop),
        .evt_valid     (evt_valid),
        .evt_kind      (evt_kind),
        .evt_key       (evt_key),
        .evt_set       (evt_set),
        .evt_stamp     (evt_stamp),
        .evt_namespace (evt_namespace),
        .evt_opcode    (evt_opcode),
        .evt_status    (evt_status),
        .evt_credit    (evt_credit)
    );

    // TRACKING BANKS
    logic [21:0]      cfg_age_limit;
    logic             cfg_clear;
    logic [2:0]       csr_addr;
    logic [3:0][31:0] csr_rdata;
    logic [3:0][7:0]  bank_flags;
    logic [3:0]       res_valid;
    logic [3:0][25:0] res_key;
    logic [3:0][21:0] res_issue_stamp;
    logic [3:0][21:0] res_complete_stamp;
    logic [3:0][6:0]  res_namespace;
    logic [3:0][7:0]  res_opcode;
    logic [3:0][15:0] res_status;
    logic [3:0]       res_credit;

    qle_bank u_bank0 (
        .core_clk          (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[0]),
        .scan_out          (scan_out[0]),
        .evt_valid         (evt_valid[0]),
        .evt_kind          (evt_kind),
        .evt_key           (evt_key),
        .evt_set           (evt_set),
        .evt_stamp         (evt_stamp),
        .evt_namespace     (evt_namespace),
        .evt_opcode        (evt_opcode),
        .evt_status        (evt_status),
        .evt_credit        (evt_credit[0]),
        .res_valid         (res_valid[0]),
        .res_key           (res_key[0]),
        .res_issue_stamp   (res_issue_stamp[0]),
        .res_complete_stamp(res_complete_stamp[0]),
        .res_namespace     (res_namespace[0]),
        .res_opcode        (res_opcode[0]),
        .res_status        (res_status[0]),
        .res_credit        (res_credit[0]),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_clear         (cfg_clear),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata[0]),
        .stat_flags        (bank_flags[0])
    );

    qle_bank u_bank1 (
        .core_clk          (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[1]),
        .scan_out          (scan_out[1]),
        .evt_valid         (evt_valid[1]),
        .evt_kind          (evt_kind),
        .evt_key           (evt_key),
        .evt_set           (evt_set),
        .evt_stamp         (evt_stamp),
        .evt_namespace     (evt_namespace),
        .evt_opcode        (evt_opcode),
        .evt_status        (evt_status),
        .evt_credit        (evt_credit[1]),
        .res_valid         (res_valid[1]),
        .res_key           (res_key[1]),
        .res_issue_stamp   (res_issue_stamp[1]),
        .res_complete_stamp(res_complete_stamp[1]),
        .res_namespace     (res_namespace[1]),
        .res_opcode        (res_opcode[1]),
        .res_status        (res_status[1]),
        .res_credit        (res_credit[1]),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_clear         (cfg_clear),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata[1]),
        .stat_flags        (bank_flags[1])
    );

    qle_bank u_bank2 (
        .core_clk          (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[2]),
        .scan_out          (scan_out[2]),
        .evt_valid         (evt_valid[2]),
        .evt_kind          (evt_kind),
        .evt_key           (evt_key),
        .evt_set           (evt_set),
        .evt_stamp         (evt_stamp),
        .evt_namespace     (evt_namespace),
        .evt_opcode        (evt_opcode),
        .evt_status        (evt_status),
        .evt_credit        (evt_credit[2]),
        .res_valid         (res_valid[2]),
        .res_key           (res_key[2]),
        .res_issue_stamp   (res_issue_stamp[2]),
        .res_complete_stamp(res_complete_stamp[2]),
        .res_namespace     (res_namespace[2]),
        .res_opcode        (res_opcode[2]),
        .res_status        (res_status[2]),
        .res_credit        (res_credit[2]),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_clear         (cfg_clear),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata[2]),
        .stat_flags        (bank_flags[2])
    );

    qle_bank u_bank3 (
        .core_clk          (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3]),
        .scan_out          (scan_out[3]),
        .evt_valid         (evt_valid[3]),
        .evt_kind          (evt_kind),
        .evt_key           (evt_key),
        .evt_set           (evt_set),
        .evt_stamp         (evt_stamp),
        .evt_namespace     (evt_namespace),
        .evt_opcode        (evt_opcode),
        .evt_status        (evt_status),
        .evt_credit        (evt_credit[3]),
        .res_valid         (res_valid[3]),
        .res_key           (res_key[3]),
        .res_issue_stamp   (res_issue_stamp[3]),
        .res_complete_stamp(res_complete_stamp[3]),
        .res_namespace     (res_namespace[3]),
        .res_opcode        (res_opcode[3]),
        .res_status        (res_status[3]),
        .res_credit        (res_credit[3]),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_clear         (cfg_clear),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata[3]),
        .stat_flags        (bank_flags[3])
    );

    // MERGE
    logic        upd_valid;
    logic [6:0]  upd_namespace;
    logic [21:0] upd_latency;
    logic        upd_ready;
    logic        record_sent;
    logic        record_dropped;

    qle_merge u_merge (
        .clock             (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .res_valid         (res_valid),
        .res_key           (res_key),
        .res_issue_stamp   (res_issue_stamp),
        .res_complete_stamp(res_complete_stamp),
        .res_namespace     (res_namespace),
        .res_opcode        (res_opcode),
        .res_status        (res_status),
        .res_credit        (res_credit),
        .upd_valid         (upd_valid),
        .upd_namespace     (upd_namespace),
        .upd_latency       (upd_latency),
        .upd_ready         (upd_ready),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .record_sent       (record_sent),
        .record_dropped    (record_dropped)
    );

    // STATISTICS
    logic [3:0]  cfg_hist_shift;
    logic        host_valid;
    logic [6:0]  host_namespace;
    logic        host_clear;
    logic        host_done;
    logic [3:0]  snap_addr;
    logic [31:0] snap_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  stats_flags;
    /* verilator lint_on UNUSEDSIGNAL */

    qle_stats u_stats (
        .core_clk      (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4]),
        .scan_out      (scan_out[4]),
        .upd_valid     (upd_valid),
        .upd_namespace (upd_namespace),
        .upd_latency   (upd_latency),
        .upd_ready     (upd_ready),
        .host_valid    (host_valid),
        .host_namespace(host_namespace),
        .host_clear    (host_clear),
        .host_done     (host_done),
        .snap_addr     (snap_addr),
        .snap_rdata    (snap_rdata),
        .cfg_hist_shift(cfg_hist_shift),
        .stat_flags    (stats_flags)
    );

    // REGISTER CROSSING
    logic        request;
    logic [11:2] request_address;
    logic        request_write;
    logic [31:0] request_write_data;
    logic        acknowledge;
    logic [31:0] answer_read_data;
    logic        answer_error;

    qle_registers u_registers (
        .clock             (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_write_data(request_write_data),
        .acknowledge       (acknowledge),
        .answer_read_data  (answer_read_data),
        .answer_error      (answer_error),
        .ready             (ready),
        .cfg_nvme_port     (cfg_nvme_port),
        .cfg_age_limit     (cfg_age_limit),
        .cfg_hist_shift    (cfg_hist_shift),
        .cfg_clear         (cfg_clear),
        .count_walked      (count_walked),
        .count_skipped     (count_skipped),
        .count_invalid     (count_invalid),
        .count_lost        (count_lost),
        .count_overflow    (count_overflow),
        .count_events      (count_events),
        .record_sent       (record_sent),
        .record_dropped    (record_dropped),
        .csr_addr          (csr_addr),
        .csr_rdata         (csr_rdata),
        .bank_flags        (bank_flags),
        .stats_swept       (stats_flags[0]),
        .host_valid        (host_valid),
        .host_namespace    (host_namespace),
        .host_clear        (host_clear),
        .host_done         (host_done),
        .snap_addr         (snap_addr),
        .snap_rdata        (snap_rdata)
    );

    qle_ahb_slave u_ahb (
        .clock             (fabric_clk),
        .rst_n             (fabric_reset_n),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_write_data(request_write_data),
        .acknowledge       (acknowledge),
        .answer_read_data  (answer_read_data),
        .answer_error      (answer_error),
        .core_ready        (ready)
    );

    // SCAN
    // Chains 5 to 7 run through the top's own flops and are stitched in the netlist.
    assign scan_out[7:5] = 3'b000;

endmodule
