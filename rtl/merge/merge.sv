module merge (
    input  logic         clk_core,
    input  logic         reset_n,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]   scan_out,

    input  logic         ref_tvalid,
    output logic         ref_tready,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [255:0] ref_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [0:0]   ref_tuser,

    input  logic         evt_tvalid,
    output logic         evt_tready,
    input  logic [255:0] evt_tdata,
    input  logic [0:0]   evt_tuser,

    output logic         dispatch0_valid,
    output logic         dispatch0_op,
    output logic [7:0]   dispatch0_set,
    output logic [13:0]  dispatch0_tag,
    output logic [47:0]  dispatch0_ts,
    output logic [127:0] dispatch0_quote,
    output logic [5:0]   dispatch0_slot,

    output logic         dispatch1_valid,
    output logic         dispatch1_op,
    output logic [7:0]   dispatch1_set,
    output logic [13:0]  dispatch1_tag,
    output logic [47:0]  dispatch1_ts,
    output logic [127:0] dispatch1_quote,
    output logic [5:0]   dispatch1_slot,

    output logic         dispatch2_valid,
    output logic         dispatch2_op,
    output logic [7:0]   dispatch2_set,
    output logic [13:0]  dispatch2_tag,
    output logic [47:0]  dispatch2_ts,
    output logic [127:0] dispatch2_quote,
    output logic [5:0]   dispatch2_slot,

    output logic         dispatch3_valid,
    output logic         dispatch3_op,
    output logic [7:0]   dispatch3_set,
    output logic [13:0]  dispatch3_tag,
    output logic [47:0]  dispatch3_ts,
    output logic [127:0] dispatch3_quote,
    output logic [5:0]   dispatch3_slot,

    output logic         event_valid,
    output logic [5:0]   event_slot,
    output logic [255:0] event_record,

    input  logic [3:0]   credit_window,
    input  logic         credit_slot,
    output logic [1:0]   late,
    output logic         ready
);

    // local reset
    logic reset_local_n;

    always_ff @(posedge clk_core) begin
        reset_local_n <= reset_n;
    end

    // scan chains are stitched by the flow
    assign scan_out = 2'b00;

    // reference stream
    // Only bits [199:0] of a reference are kept, the reserved bits end at the pins.
    logic         reference_late;
    logic [47:0]  reference_floor;
    logic         reference_idle;
    logic         reference_go;
    logic         reference_head_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [199:0] reference_record;
    // verilator lint_on UNUSEDSIGNAL
    logic [23:0]  reference_hash;
    logic [47:0]  reference_next_ts;

    merge_stream #(
        .WIDTH(200)
    ) u_reference (
        .clk        (clk_core),
        .reset_n    (reset_local_n),
        .scan_en    (scan_en),
        .tvalid     (ref_tvalid),
        .tready     (ref_tready),
        .tdata      (ref_tdata[199:0]),
        .tuser      (ref_tuser[0]),
        .late       (reference_late),
        .floor_ts   (reference_floor),
        .idle       (reference_idle),
        .pop        (reference_go),
        .head_valid (reference_head_valid),
        .head_record(reference_record),
        .head_hash  (reference_hash),
        .next_ts    (reference_next_ts)
    );

    // event stream
    logic         event_late;
    logic [47:0]  event_floor;
    logic         event_idle;
    logic         event_go;
    logic         event_head_valid;
    logic [255:0] event_head_record;
    logic [23:0]  event_hash;
    logic [47:0]  event_next_ts;

    merge_stream #(
        .WIDTH(256)
    ) u_event (
        .clk        (clk_core),
        .reset_n    (reset_local_n),
        .scan_en    (scan_en),
        .tvalid     (evt_tvalid),
        .tready     (evt_tready),
        .tdata      (evt_tdata),
        .tuser      (evt_tuser[0]),
        .late       (event_late),
        .floor_ts   (event_floor),
        .idle       (event_idle),
        .pop        (event_go),
        .head_valid (event_head_valid),
        .head_record(event_head_record),
        .head_hash  (event_hash),
        .next_ts    (event_next_ts)
    );

    assign late = {event_late, reference_late};

    // arbiter
    logic       select_reference;
    logic [5:0] slot;

    merge_arbiter u_arbiter (
        .clk              (clk_core),
        .reset_n          (reset_local_n),
        .credit_window    (credit_window),
        .credit_slot      (credit_slot),
        .event_valid      (event_head_valid),
        .event_ts         (event_head_record[47:0]),
        .event_next_ts    (event_next_ts),
        .event_floor      (event_floor),
        .event_idle       (event_idle),
        .reference_valid  (reference_head_valid),
        .reference_ts     (reference_record[47:0]),
        .reference_bank   (reference_hash[1:0]),
        .reference_next_ts(reference_next_ts),
        .reference_floor  (reference_floor),
        .reference_idle   (reference_idle),
        .event_go         (event_go),
        .reference_go     (reference_go),
        .select_reference (select_reference),
        .slot             (slot),
        .ready            (ready)
    );

    // released record
    logic [23:0]  release_hash;
    logic [47:0]  release_ts;
    logic [127:0] release_quote;
    logic [5:0]   release_slot;
    logic [3:0]   release_load;

    assign release_hash = select_reference ? reference_hash : event_hash;
    assign release_ts = select_reference ? reference_record[47:0] : event_head_record[47:0];
    assign release_quote = select_reference ? reference_record[199:72] : 128'd0;
    assign release_slot = select_reference ? 6'd0 : slot;

    for (genvar b = 0; b < 4; b++) begin : g_load
        assign release_load[b] = (event_go | reference_go) & (release_hash[1:0] == 2'(b));
    end

    // dispatch registers
    merge_dispatch u_dispatch0 (
        .clk           (clk_core),
        .reset_n       (reset_local_n),
        .scan_en       (scan_en),
        .load          (release_load[0]),
        .op            (select_reference),
        .set           (release_hash[9:2]),
        .tag           (release_hash[23:10]),
        .ts            (release_ts),
        .quote         (release_quote),
        .slot          (release_slot),
        .dispatch_valid(dispatch0_valid),
        .dispatch_op   (dispatch0_op),
        .dispatch_set  (dispatch0_set),
        .dispatch_tag  (dispatch0_tag),
        .dispatch_ts   (dispatch0_ts),
        .dispatch_quote(dispatch0_quote),
        .dispatch_slot (dispatch0_slot)
    );

    merge_dispatch u_dispatch1 (
        .clk           (clk_core),
        .reset_n       (reset_local_n),
        .scan_en       (scan_en),
        .load          (release_load[1]),
        .op            (select_reference),
        .set           (release_hash[9:2]),
        .tag           (release_hash[23:10]),
        .ts            (release_ts),
        .quote         (release_quote),
        .slot          (release_slot),
        .dispatch_valid(dispatch1_valid),
        .dispatch_op   (dispatch1_op),
        .dispatch_set  (dispatch1_set),
        .dispatch_tag  (dispatch1_tag),
        .dispatch_ts   (dispatch1_ts),
        .dispatch_quote(dispatch1_quote),
        .dispatch_slot (dispatch1_slot)
    );

    merge_dispatch u_dispatch2 (
        .clk           (clk_core),
        .reset_n       (reset_local_n),
        .scan_en       (scan_en),
        .load          (release_load[2]),
        .op            (select_reference),
        .set           (release_hash[9:2]),
        .tag           (release_hash[23:10]),
        .ts            (release_ts),
        .quote         (release_quote),
        .slot          (release_slot),
        .dispatch_valid(dispatch2_valid),
        .dispatch_op   (dispatch2_op),
        .dispatch_set  (dispatch2_set),
        .dispatch_tag  (dispatch2_tag),
        .dispatch_ts   (dispatch2_ts),
        .dispatch_quote(dispatch2_quote),
        .dispatch_slot (dispatch2_slot)
    );

    merge_dispatch u_dispatch3 (
        .clk           (clk_core),
        .reset_n       (reset_local_n),
        .scan_en       (scan_en),
        .load          (release_load[3]),
        .op            (select_reference),
        .set           (release_hash[9:2]),
        .tag           (release_hash[23:10]),
        .ts            (release_ts),
        .quote         (release_quote),
        .slot          (release_slot),
        .dispatch_valid(dispatch3_valid),
        .dispatch_op   (dispatch3_op),
        .dispatch_set  (dispatch3_set),
        .dispatch_tag  (dispatch3_tag),
        .dispatch_ts   (dispatch3_ts),
        .dispatch_quote(dispatch3_quote),
        .dispatch_slot (dispatch3_slot)
    );

    // event bus
    logic event_clk;

    clock_gate u_event_gate (
        .clk      (clk_core),
        .reset_n  (reset_local_n),
        .enable   (event_go),
        .scan_en  (scan_en),
        .gated_clk(event_clk)
    );

    always_ff @(posedge clk_core) begin
        if (!reset_local_n)
            event_valid <= 1'b0;
        else
            event_valid <= event_go;
    end

    always_ff @(posedge event_clk) begin
        event_slot <= slot;
        event_record <= event_head_record;
    end

endmodule
