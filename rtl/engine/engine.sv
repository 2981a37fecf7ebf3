module engine (
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         rst_core_n,
    input  logic         rst_reg_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic         ref_tvalid,
    output logic         ref_tready,
    input  logic [255:0] ref_tdata,
    input  logic [0:0]   ref_tuser,

    input  logic         evt_tvalid,
    output logic         evt_tready,
    input  logic [255:0] evt_tdata,
    input  logic [0:0]   evt_tuser,

    output logic         egress_tvalid,
    input  logic         egress_tready,
    output logic [383:0] egress_tdata,
    output logic [7:0]   egress_tuser,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata
);

    logic              core_reset_sync_n;
    logic              reg_reset_n;
    logic              local_reset_n;
    logic              merge_reset_n;
    logic [3:0]        bank_reset_n;

    logic [3:0]        dispatch_valid;
    logic [3:0]        dispatch_op;
    logic [3:0][7:0]   dispatch_set;
    logic [3:0][13:0]  dispatch_tag;
    logic [3:0][47:0]  dispatch_ts;
    logic [3:0][127:0] dispatch_quote;
    logic [3:0][5:0]   dispatch_slot;

    logic              event_valid;
    logic [5:0]        event_slot;
    logic [255:0]      event_record;
    logic [3:0]        credit_window;
    logic              credit_slot;
    logic [1:0]        late;
    logic              ready;

    logic [3:0]        bank_result_valid;
    logic [3:0][5:0]   bank_result_slot;
    logic [3:0]        bank_result_found;
    logic [3:0][47:0]  bank_result_ref_ts;
    logic [3:0][127:0] bank_result_quote;
    logic [3:0][47:0]  bank_result_evt_ts;
    logic [3:0]        bank_evict;

    logic [3:0]        result_valid;
    logic [3:0][5:0]   result_slot;
    logic [3:0]        result_found;
    logic [3:0][47:0]  result_ref_ts;
    logic [3:0][127:0] result_quote;
    logic [3:0][47:0]  result_evt_ts;
    logic [3:0]        evicted;

    logic              write_valid;
    logic [5:0]        write_slot;
    logic [127:0]      write_quote;
    logic [2:0]        write_flags;
    logic              match_pulse;
    logic              miss_pulse;
    logic              reject_pulse;

    logic              read_allowed;
    logic              read_issue;
    logic              data_valid;
    logic [383:0]      data_record;
    logic [2:0]        data_flags;

    logic              access;
    logic              access_write;
    logic [15:0]       access_addr;
    logic [31:0]       access_wdata;
    logic [31:0]       read_data;
    logic              tol_en;
    logic [31:0]       tolerance;

    // resets
    reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .reset_pin_n(rst_core_n),
        .test_mode  (test_mode),
        .reset_n    (core_reset_sync_n)
    );

    reset_sync u_reg_reset_sync (
        .clk        (clk_reg),
        .reset_pin_n(rst_reg_n),
        .test_mode  (test_mode),
        .reset_n    (reg_reset_n)
    );

    // reset stages
    // The six stages hold the same value. Each has its own block with keep
    // so that synthesis does not merge them, and each is placed beside the
    // reset pin it drives.
    (* keep *)
    always_ff @(posedge clk_core) begin
        local_reset_n <= core_reset_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        merge_reset_n <= core_reset_sync_n;
    end

    for (genvar b = 0; b < 4; b++) begin : bank_reset
        (* keep *)
        always_ff @(posedge clk_core) begin
            bank_reset_n[b] <= core_reset_sync_n;
        end
    end

    // merge
    merge u_merge (
        .clk_core     (clk_core),
        .reset_n      (merge_reset_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[13:12]),
        .scan_out     (scan_out[13:12]),
        .ref_tvalid   (ref_tvalid),
        .ref_tready   (ref_tready),
        .ref_tdata    (ref_tdata),
        .ref_tuser    (ref_tuser),
        .evt_tvalid   (evt_tvalid),
        .evt_tready   (evt_tready),
        .evt_tdata    (evt_tdata),
        .evt_tuser    (evt_tuser),
        .dispatch0_valid(dispatch_valid[0]),
        .dispatch0_op   (dispatch_op[0]),
        .dispatch0_set  (dispatch_set[0]),
        .dispatch0_tag  (dispatch_tag[0]),
        .dispatch0_ts   (dispatch_ts[0]),
        .dispatch0_quote(dispatch_quote[0]),
        .dispatch0_slot (dispatch_slot[0]),
        .dispatch1_valid(dispatch_valid[1]),
        .dispatch1_op   (dispatch_op[1]),
        .dispatch1_set  (dispatch_set[1]),
        .dispatch1_tag  (dispatch_tag[1]),
        .dispatch1_ts   (dispatch_ts[1]),
        .dispatch1_quote(dispatch_quote[1]),
        .dispatch1_slot (dispatch_slot[1]),
        .dispatch2_valid(dispatch_valid[2]),
        .dispatch2_op   (dispatch_op[2]),
        .dispatch2_set  (dispatch_set[2]),
        .dispatch2_tag  (dispatch_tag[2]),
        .dispatch2_ts   (dispatch_ts[2]),
        .dispatch2_quote(dispatch_quote[2]),
        .dispatch2_slot (dispatch_slot[2]),
        .dispatch3_valid(dispatch_valid[3]),
        .dispatch3_op   (dispatch_op[3]),
        .dispatch3_set  (dispatch_set[3]),
        .dispatch3_tag  (dispatch_tag[3]),
        .dispatch3_ts   (dispatch_ts[3]),
        .dispatch3_quote(dispatch_quote[3]),
        .dispatch3_slot (dispatch_slot[3]),
        .event_valid  (event_valid),
        .event_slot   (event_slot),
        .event_record (event_record),
        .credit_window(credit_window),
        .credit_slot  (credit_slot),
        .late         (late),
        .ready        (ready)
    );

    // bank 0
    bank u_bank0 (
        .clk_core      (clk_core),
        .reset_n       (bank_reset_n[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2:0]),
        .scan_out      (scan_out[2:0]),
        .dispatch_valid(dispatch_valid[0]),
        .dispatch_op   (dispatch_op[0]),
        .dispatch_set  (dispatch_set[0]),
        .dispatch_tag  (dispatch_tag[0]),
        .dispatch_ts   (dispatch_ts[0]),
        .dispatch_quote(dispatch_quote[0]),
        .dispatch_slot (dispatch_slot[0]),
        .result_valid  (bank_result_valid[0]),
        .result_slot   (bank_result_slot[0]),
        .result_found  (bank_result_found[0]),
        .result_ref_ts (bank_result_ref_ts[0]),
        .result_quote  (bank_result_quote[0]),
        .result_evt_ts (bank_result_evt_ts[0]),
        .evict         (bank_evict[0]),
        .credit_window (credit_window[0])
    );

    result_capture u_result_capture0 (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .result_valid (bank_result_valid[0]),
        .result_slot  (bank_result_slot[0]),
        .result_found (bank_result_found[0]),
        .result_ref_ts(bank_result_ref_ts[0]),
        .result_quote (bank_result_quote[0]),
        .result_evt_ts(bank_result_evt_ts[0]),
        .evict        (bank_evict[0]),
        .valid        (result_valid[0]),
        .slot         (result_slot[0]),
        .found        (result_found[0]),
        .ref_ts       (result_ref_ts[0]),
        .quote        (result_quote[0]),
        .evt_ts       (result_evt_ts[0]),
        .evicted      (evicted[0])
    );

    // bank 1
    bank u_bank1 (
        .clk_core      (clk_core),
        .reset_n       (bank_reset_n[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:3]),
        .scan_out      (scan_out[5:3]),
        .dispatch_valid(dispatch_valid[1]),
        .dispatch_op   (dispatch_op[1]),
        .dispatch_set  (dispatch_set[1]),
        .dispatch_tag  (dispatch_tag[1]),
        .dispatch_ts   (dispatch_ts[1]),
        .dispatch_quote(dispatch_quote[1]),
        .dispatch_slot (dispatch_slot[1]),
        .result_valid  (bank_result_valid[1]),
        .result_slot   (bank_result_slot[1]),
        .result_found  (bank_result_found[1]),
        .result_ref_ts (bank_result_ref_ts[1]),
        .result_quote  (bank_result_quote[1]),
        .result_evt_ts (bank_result_evt_ts[1]),
        .evict         (bank_evict[1]),
        .credit_window (credit_window[1])
    );

    result_capture u_result_capture1 (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .result_valid (bank_result_valid[1]),
        .result_slot  (bank_result_slot[1]),
        .result_found (bank_result_found[1]),
        .result_ref_ts(bank_result_ref_ts[1]),
        .result_quote (bank_result_quote[1]),
        .result_evt_ts(bank_result_evt_ts[1]),
        .evict        (bank_evict[1]),
        .valid        (result_valid[1]),
        .slot         (result_slot[1]),
        .found        (result_found[1]),
        .ref_ts       (result_ref_ts[1]),
        .quote        (result_quote[1]),
        .evt_ts       (result_evt_ts[1]),
        .evicted      (evicted[1])
    );

    // bank 2
    bank u_bank2 (
        .clk_core      (clk_core),
        .reset_n       (bank_reset_n[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[8:6]),
        .scan_out      (scan_out[8:6]),
        .dispatch_valid(dispatch_valid[2]),
        .dispatch_op   (dispatch_op[2]),
        .dispatch_set  (dispatch_set[2]),
        .dispatch_tag  (dispatch_tag[2]),
        .dispatch_ts   (dispatch_ts[2]),
        .dispatch_quote(dispatch_quote[2]),
        .dispatch_slot (dispatch_slot[2]),
        .result_valid  (bank_result_valid[2]),
        .result_slot   (bank_result_slot[2]),
        .result_found  (bank_result_found[2]),
        .result_ref_ts (bank_result_ref_ts[2]),
        .result_quote  (bank_result_quote[2]),
        .result_evt_ts (bank_result_evt_ts[2]),
        .evict         (bank_evict[2]),
        .credit_window (credit_window[2])
    );

    result_capture u_result_capture2 (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .result_valid (bank_result_valid[2]),
        .result_slot  (bank_result_slot[2]),
        .result_found (bank_result_found[2]),
        .result_ref_ts(bank_result_ref_ts[2]),
        .result_quote (bank_result_quote[2]),
        .result_evt_ts(bank_result_evt_ts[2]),
        .evict        (bank_evict[2]),
        .valid        (result_valid[2]),
        .slot         (result_slot[2]),
        .found        (result_found[2]),
        .ref_ts       (result_ref_ts[2]),
        .quote        (result_quote[2]),
        .evt_ts       (result_evt_ts[2]),
        .evicted      (evicted[2])
    );

    // bank 3
    bank u_bank3 (
        .clk_core      (clk_core),
        .reset_n       (bank_reset_n[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:9]),
        .scan_out      (scan_out[11:9]),
        .dispatch_valid(dispatch_valid[3]),
        .dispatch_op   (dispatch_op[3]),
        .dispatch_set  (dispatch_set[3]),
        .dispatch_tag  (dispatch_tag[3]),
        .dispatch_ts   (dispatch_ts[3]),
        .dispatch_quote(dispatch_quote[3]),
        .dispatch_slot (dispatch_slot[3]),
        .result_valid  (bank_result_valid[3]),
        .result_slot   (bank_result_slot[3]),
        .result_found  (bank_result_found[3]),
        .result_ref_ts (bank_result_ref_ts[3]),
        .result_quote  (bank_result_quote[3]),
        .result_evt_ts (bank_result_evt_ts[3]),
        .evict         (bank_evict[3]),
        .credit_window (credit_window[3])
    );

    result_capture u_result_capture3 (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .result_valid (bank_result_valid[3]),
        .result_slot  (bank_result_slot[3]),
        .result_found (bank_result_found[3]),
        .result_ref_ts(bank_result_ref_ts[3]),
        .result_quote (bank_result_quote[3]),
        .result_evt_ts(bank_result_evt_ts[3]),
        .evict        (bank_evict[3]),
        .valid        (result_valid[3]),
        .slot         (result_slot[3]),
        .found        (result_found[3]),
        .ref_ts       (result_ref_ts[3]),
        .quote        (result_quote[3]),
        .evt_ts       (result_evt_ts[3]),
        .evicted      (evicted[3])
    );

    // results
    result_check u_result_check (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_slot  (result_slot),
        .result_found (result_found),
        .result_ref_ts(result_ref_ts),
        .result_quote (result_quote),
        .result_evt_ts(result_evt_ts),
        .tol_en       (tol_en),
        .tolerance    (tolerance),
        .write_valid  (write_valid),
        .write_slot   (write_slot),
        .write_quote  (write_quote),
        .write_flags  (write_flags),
        .match_pulse  (match_pulse),
        .miss_pulse   (miss_pulse),
        .reject_pulse (reject_pulse)
    );

    // egress
    egress_buffer u_egress_buffer (
        .clk         (clk_core),
        .reset_n     (local_reset_n),
        .scan_en     (scan_en),
        .event_valid (event_valid),
        .event_slot  (event_slot),
        .event_record(event_record),
        .write_valid (write_valid),
        .write_slot  (write_slot),
        .write_quote (write_quote),
        .write_flags (write_flags),
        .read_allowed(read_allowed),
        .read_issue  (read_issue),
        .data_valid  (data_valid),
        .data_record (data_record),
        .data_flags  (data_flags)
    );

    egress_output u_egress_output (
        .clk          (clk_core),
        .reset_n      (local_reset_n),
        .scan_en      (scan_en),
        .read_issue   (read_issue),
        .read_allowed (read_allowed),
        .data_valid   (data_valid),
        .data_record  (data_record),
        .data_flags   (data_flags),
        .egress_tvalid(egress_tvalid),
        .egress_tready(egress_tready),
        .egress_tdata (egress_tdata),
        .egress_tuser (egress_tuser),
        .credit_slot  (credit_slot)
    );

    // register port
    register_port u_register_port (
        .clk_reg     (clk_reg),
        .reg_reset_n (reg_reset_n),
        .clk_core    (clk_core),
        .core_reset_n(local_reset_n),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .access      (access),
        .access_write(access_write),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .read_data   (read_data)
    );

    register_file u_register_file (
        .clk         (clk_core),
        .reset_n     (local_reset_n),
        .access      (access),
        .access_write(access_write),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .read_data   (read_data),
        .match_pulse (match_pulse),
        .miss_pulse  (miss_pulse),
        .reject_pulse(reject_pulse),
        .evicted     (evicted),
        .late        (late),
        .ready       (ready),
        .tol_en      (tol_en),
        .tolerance   (tolerance)
    );

    // the flow stitches the top's own two chains
    assign scan_out[15:14] = 2'b00;

endmodule
