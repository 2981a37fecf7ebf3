module result_capture (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         result_valid,
    input  logic [5:0]   result_slot,
    input  logic         result_found,
    input  logic [47:0]  result_ref_ts,
    input  logic [127:0] result_quote,
    input  logic [47:0]  result_evt_ts,
    input  logic         evict,

    output logic         valid,
    output logic [5:0]   slot,
    output logic         found,
    output logic [47:0]  ref_ts,
    output logic [127:0] quote,
    output logic [47:0]  evt_ts,
    output logic         evicted
);

    logic result_clk;

    clock_gate u_result_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (result_valid),
        .scan_en  (scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
            evicted <= 1'b0;
        end else begin
            valid <= result_valid;
            evicted <= evict;
        end
    end

    always_ff @(posedge result_clk) begin
        slot <= result_slot;
        found <= result_found;
        ref_ts <= result_ref_ts;
        quote <= result_quote;
        evt_ts <= result_evt_ts;
    end

endmodule
