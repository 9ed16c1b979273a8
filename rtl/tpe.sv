// Address translation prefetch engine

module tpe #(
    parameter int INFLIGHT_ENTRIES = 16
) (
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    input  logic         db_valid,
    output logic         db_ready,
    input  logic [23:0]  db_data,

    output logic         dfq_valid,
    input  logic         dfq_ready,
    output logic [82:0]  dfq_data,

    input  logic         dsc_valid,
    output logic         dsc_ready,
    input  logic [255:0] dsc_data,
    input  logic [16:0]  dsc_tag,
    input  logic [1:0]   dsc_keep,

    output logic         atq_valid,
    input  logic         atq_ready,
    output logic [95:0]  atq_data,

    input  logic         atc_valid,
    output logic         atc_ready,
    input  logic [15:0]  atc_data,

    input  logic         rri_valid,
    input  logic         rri_sof,
    input  logic [7:0]   rri_data,
    output logic         rro_valid,
    output logic         rro_sof,
    output logic [7:0]   rro_data,

    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    logic        grant_valid;
    logic [5:0]  grant_ring;
    logic [11:0] grant_index;
    logic        grant_pending;
    logic        grant_credit;
    logic [1:0]  land_valid;
    logic [11:0] land_ring;
    logic [21:0] land_pair;
    logic [3:0]  land_keep;
    logic [1:0]  land_drop;
    logic [1:0]  beat_dropped;
    logic [63:0] ring_enabled;
    logic [63:0] ring_outstanding_zero;

    logic [63:0] fetch_candidate;
    logic        pick_valid;
    logic [63:0] pick_select;
    logic        pick_hold;
    logic [11:0] snapshot_tail;
    logic [11:0] snapshot_parse;
    logic [4:0]  snapshot_ahead;
    logic [3:0]  snapshot_size_log2;
    logic        snapshot_init;
    logic        base_request_valid;
    logic        base_request_write;
    logic        base_request_high;
    logic [5:0]  base_request_ring;
    logic [31:0] base_request_wdata;
    logic [51:0] base_read_page;
    logic        fetch_done_valid;
    logic [5:0]  fetch_done_ring;
    logic        fetch_done_issue;
    logic [4:0]  fetch_done_count;
    logic [4:0]  fetch_done_beats;

    logic         desc_valid;
    logic [127:0] desc_data;
    logic [5:0]   desc_ring;
    logic [11:0]  desc_index;
    logic         desc_pop;

    logic        key_valid;
    logic        key_ready;
    logic [11:0] key_function;
    logic [51:0] key_page_a;
    logic [51:0] key_page_b;
    logic        key_split;
    logic [5:0]  key_ring;
    logic [11:0] key_index;
    logic [7:0]  key_attributes;
    logic [12:0] key_length;

    logic        ring_req_valid;
    logic        ring_req_write;
    logic [5:0]  ring_req_ring;
    logic [1:0]  ring_req_reg;
    logic [31:0] ring_req_wdata;
    logic        ring_rsp_valid;
    logic [31:0] ring_rsp_rdata;
    logic        ring_rsp_error;
    logic        ctrl_enable;
    logic        doorbell_dropped;

    logic        ev_desc;
    logic        ev_malformed;
    logic        ev_req;
    logic [1:0]  ev_hit;
    logic        ev_compl;
    logic        ev_compl_failed;
    logic        ev_compl_unexpected;
    logic        ev_compl_check;
    logic        fault_valid;
    logic [2:0]  fault_status;
    logic [4:0]  fault_tag;
    logic [7:0]  fault_check;
    logic [63:0] fault_key;
    logic [5:0]  fault_last_ring;
    logic [11:0] fault_last_index;
    logic [7:0]  fault_merge;
    logic [45:0] fault_waiter;
    logic [5:0]  entries_valid;

    logic        command_valid;
    logic        command_write;
    logic [15:0] command_address;
    logic [31:0] command_wdata;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_rdata;

    logic        access_start;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_idle;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;
    logic        core_running;

    // Synchronize the resets
    tpe_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    tpe_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // Ring scheduler
    tpe_ring_sched u_ring_sched (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .db_valid              (db_valid),
        .db_ready              (db_ready),
        .db_data               (db_data),
        .grant_valid           (grant_valid),
        .grant_ring            (grant_ring),
        .grant_index           (grant_index),
        .grant_pending         (grant_pending),
        .grant_credit          (grant_credit),
        .land_valid            (land_valid),
        .land_ring             (land_ring),
        .land_pair             (land_pair),
        .land_keep             (land_keep),
        .land_drop             (land_drop),
        .ring_enabled          (ring_enabled),
        .ring_outstanding_zero (ring_outstanding_zero),
        .ring_req_valid        (ring_req_valid),
        .ring_req_write        (ring_req_write),
        .ring_req_ring         (ring_req_ring),
        .ring_req_reg          (ring_req_reg),
        .ring_req_wdata        (ring_req_wdata),
        .ring_rsp_valid        (ring_rsp_valid),
        .ring_rsp_rdata        (ring_rsp_rdata),
        .ring_rsp_error        (ring_rsp_error),
        .ctrl_enable           (ctrl_enable),
        .doorbell_dropped      (doorbell_dropped),
        .fetch_candidate       (fetch_candidate),
        .pick_valid            (pick_valid),
        .pick_select           (pick_select),
        .pick_hold        (pick_hold),
        .snapshot_tail         (snapshot_tail),
        .snapshot_parse        (snapshot_parse),
        .snapshot_ahead        (snapshot_ahead),
        .snapshot_size_log2    (snapshot_size_log2),
        .snapshot_init         (snapshot_init),
        .base_request_valid    (base_request_valid),
        .base_request_write    (base_request_write),
        .base_request_high     (base_request_high),
        .base_request_ring     (base_request_ring),
        .base_request_wdata    (base_request_wdata),
        .base_read_page        (base_read_page),
        .fetch_done_valid      (fetch_done_valid),
        .fetch_done_ring       (fetch_done_ring),
        .fetch_done_issue      (fetch_done_issue),
        .fetch_done_count      (fetch_done_count),
        .fetch_done_beats      (fetch_done_beats)
    );

    // Fetch engine and ring macro
    tpe_fetch u_fetch (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .dfq_valid          (dfq_valid),
        .dfq_ready          (dfq_ready),
        .dfq_data           (dfq_data),
        .fetch_candidate    (fetch_candidate),
        .pick_valid         (pick_valid),
        .pick_select        (pick_select),
        .pick_hold     (pick_hold),
        .snapshot_tail      (snapshot_tail),
        .snapshot_parse     (snapshot_parse),
        .snapshot_ahead     (snapshot_ahead),
        .snapshot_size_log2 (snapshot_size_log2),
        .snapshot_init      (snapshot_init),
        .base_request_valid (base_request_valid),
        .base_request_write (base_request_write),
        .base_request_high  (base_request_high),
        .base_request_ring  (base_request_ring),
        .base_request_wdata (base_request_wdata),
        .base_read_page     (base_read_page),
        .fetch_done_valid   (fetch_done_valid),
        .fetch_done_ring    (fetch_done_ring),
        .fetch_done_issue   (fetch_done_issue),
        .fetch_done_count   (fetch_done_count),
        .fetch_done_beats   (fetch_done_beats)
    );

    // Descriptor shadow and banks
    tpe_shadow u_shadow (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .dsc_valid             (dsc_valid),
        .dsc_ready             (dsc_ready),
        .dsc_data              (dsc_data),
        .dsc_tag               (dsc_tag),
        .dsc_keep              (dsc_keep),
        .ring_enabled          (ring_enabled),
        .ring_outstanding_zero (ring_outstanding_zero),
        .land_valid            (land_valid),
        .land_ring             (land_ring),
        .land_pair             (land_pair),
        .land_keep             (land_keep),
        .land_drop             (land_drop),
        .beat_dropped          (beat_dropped),
        .grant_valid           (grant_valid),
        .grant_ring            (grant_ring),
        .grant_index           (grant_index),
        .grant_pending         (grant_pending),
        .grant_credit          (grant_credit),
        .desc_valid            (desc_valid),
        .desc_data             (desc_data),
        .desc_ring             (desc_ring),
        .desc_index            (desc_index),
        .desc_pop              (desc_pop)
    );

    // Descriptor parser
    tpe_parser u_parser (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .desc_valid     (desc_valid),
        .desc_data      (desc_data),
        .desc_ring      (desc_ring),
        .desc_index     (desc_index),
        .desc_pop       (desc_pop),
        .key_ready      (key_ready),
        .key_valid      (key_valid),
        .key_function   (key_function),
        .key_page_a     (key_page_a),
        .key_page_b     (key_page_b),
        .key_split      (key_split),
        .key_ring       (key_ring),
        .key_index      (key_index),
        .key_attributes (key_attributes),
        .key_length     (key_length),
        .ev_desc        (ev_desc),
        .ev_malformed   (ev_malformed)
    );

    // In-flight table and waiter macro
    tpe_inflight #(
        .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
    ) u_inflight (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .key_valid           (key_valid),
        .key_function        (key_function),
        .key_page_a          (key_page_a),
        .key_page_b          (key_page_b),
        .key_split           (key_split),
        .key_ring            (key_ring),
        .key_index           (key_index),
        .key_attributes      (key_attributes),
        .key_length          (key_length),
        .key_ready           (key_ready),
        .atq_valid           (atq_valid),
        .atq_ready           (atq_ready),
        .atq_data            (atq_data),
        .atc_valid           (atc_valid),
        .atc_ready           (atc_ready),
        .atc_data            (atc_data),
        .ev_req              (ev_req),
        .ev_hit              (ev_hit),
        .ev_compl            (ev_compl),
        .ev_compl_failed     (ev_compl_failed),
        .ev_compl_unexpected (ev_compl_unexpected),
        .ev_compl_check      (ev_compl_check),
        .fault_valid         (fault_valid),
        .fault_status        (fault_status),
        .fault_tag           (fault_tag),
        .fault_check         (fault_check),
        .fault_key           (fault_key),
        .fault_last_ring     (fault_last_ring),
        .fault_last_index    (fault_last_index),
        .fault_merge         (fault_merge),
        .fault_waiter        (fault_waiter),
        .entries_valid       (entries_valid)
    );

    // Registers
    tpe_regs #(
        .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
    ) u_regs (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .command_valid       (command_valid),
        .command_write       (command_write),
        .command_address     (command_address),
        .command_wdata       (command_wdata),
        .response_valid      (response_valid),
        .response_error      (response_error),
        .response_rdata      (response_rdata),
        .ring_req_valid      (ring_req_valid),
        .ring_req_write      (ring_req_write),
        .ring_req_ring       (ring_req_ring),
        .ring_req_reg        (ring_req_reg),
        .ring_req_wdata      (ring_req_wdata),
        .ring_rsp_valid      (ring_rsp_valid),
        .ring_rsp_rdata      (ring_rsp_rdata),
        .ring_rsp_error      (ring_rsp_error),
        .ctrl_enable         (ctrl_enable),
        .doorbell_dropped    (doorbell_dropped),
        .beat_dropped        (beat_dropped),
        .ev_desc             (ev_desc),
        .ev_malformed        (ev_malformed),
        .ev_req              (ev_req),
        .ev_hit              (ev_hit),
        .ev_compl            (ev_compl),
        .ev_compl_failed     (ev_compl_failed),
        .ev_compl_unexpected (ev_compl_unexpected),
        .ev_compl_check      (ev_compl_check),
        .fault_valid         (fault_valid),
        .fault_status        (fault_status),
        .fault_tag           (fault_tag),
        .fault_check         (fault_check),
        .fault_key           (fault_key),
        .fault_last_ring     (fault_last_ring),
        .fault_last_index    (fault_last_index),
        .fault_merge         (fault_merge),
        .fault_waiter        (fault_waiter),
        .entries_valid       (entries_valid)
    );

    // Register ring crossing
    tpe_cdc u_cdc (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_sync_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .scan_en         (scan_en),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_idle     (access_idle),
        .access_done     (access_done),
        .access_error    (access_error),
        .access_rdata    (access_rdata),
        .core_running    (core_running),
        .command_valid   (command_valid),
        .command_write   (command_write),
        .command_address (command_address),
        .command_wdata   (command_wdata),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata)
    );

    // Register ring node
    tpe_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .rri_valid      (rri_valid),
        .rri_sof        (rri_sof),
        .rri_data       (rri_data),
        .rro_valid      (rro_valid),
        .rro_sof        (rro_sof),
        .rro_data       (rro_data),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_idle    (access_idle),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata),
        .core_running   (core_running)
    );

    // Leave the chains to the flow, which stitches them after placement
    assign scan_out = 8'b0;

endmodule
