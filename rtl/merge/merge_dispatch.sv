module merge_dispatch (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         load,
    input  logic         op,
    input  logic [7:0]   set,
    input  logic [13:0]  tag,
    input  logic [47:0]  ts,
    input  logic [127:0] quote,
    input  logic [5:0]   slot,
    output logic         dispatch_valid,
    output logic         dispatch_op,
    output logic [7:0]   dispatch_set,
    output logic [13:0]  dispatch_tag,
    output logic [47:0]  dispatch_ts,
    output logic [127:0] dispatch_quote,
    output logic [5:0]   dispatch_slot
);

    logic gated_clk;

    clock_gate u_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (load),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n)
            dispatch_valid <= 1'b0;
        else
            dispatch_valid <= load;
    end

    always_ff @(posedge gated_clk) begin
        dispatch_op <= op;
        dispatch_set <= set;
        dispatch_tag <= tag;
        dispatch_ts <= ts;
        dispatch_quote <= quote;
        dispatch_slot <= slot;
    end

endmodule
