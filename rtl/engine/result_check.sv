module result_check (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,

    input  logic [3:0]        result_valid,
    input  logic [3:0][5:0]   result_slot,
    input  logic [3:0]        result_found,
    input  logic [3:0][47:0]  result_ref_ts,
    input  logic [3:0][127:0] result_quote,
    input  logic [3:0][47:0]  result_evt_ts,

    input  logic              tol_en,
    input  logic [31:0]       tolerance,

    output logic              write_valid,
    output logic [5:0]        write_slot,
    output logic [127:0]      write_quote,
    output logic [2:0]        write_flags,

    output logic              match_pulse,
    output logic              miss_pulse,
    output logic              reject_pulse
);

    logic         any_valid;
    logic [5:0]   combined_slot;
    logic         combined_found;
    logic [47:0]  combined_ref_ts;
    logic [127:0] combined_quote;
    logic [47:0]  combined_evt_ts;
    logic [47:0]  difference;

    logic         check_clk;
    logic         check_valid;
    logic [5:0]   check_slot;
    logic         check_found;
    logic [127:0] check_quote;
    logic [47:0]  check_difference;

    logic         in_tolerance;
    logic         matched;
    logic         outside;

    // combine the banks
    // The banks' fixed latency allows at most one valid result a cycle, so an
    // AND-OR is enough and no arbitration is needed.
    assign any_valid = |result_valid;

    always_comb begin
        combined_slot = '0;
        combined_found = 1'b0;
        combined_ref_ts = '0;
        combined_quote = '0;
        combined_evt_ts = '0;
        for (int b = 0; b < 4; b++) begin
            combined_slot = combined_slot | ({6{result_valid[b]}} & result_slot[b]);
            combined_found = combined_found | (result_valid[b] & result_found[b]);
            combined_ref_ts = combined_ref_ts | ({48{result_valid[b]}} & result_ref_ts[b]);
            combined_quote = combined_quote | ({128{result_valid[b]}} & result_quote[b]);
            combined_evt_ts = combined_evt_ts | ({48{result_valid[b]}} & result_evt_ts[b]);
        end
    end

    assign difference = combined_evt_ts - combined_ref_ts;

    // check stage
    clock_gate u_check_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (any_valid),
        .scan_en  (scan_en),
        .gated_clk(check_clk)
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= any_valid;
        end
    end

    always_ff @(posedge check_clk) begin
        check_slot <= combined_slot;
        check_found <= combined_found;
        check_quote <= combined_quote;
        check_difference <= difference;
    end

    // tolerance
    assign in_tolerance = (check_difference[47:32] == 16'd0) && (check_difference[31:0] <= tolerance);
    assign matched = check_found && (!tol_en || in_tolerance);
    assign outside = check_found && !matched;

    assign write_valid = check_valid;
    assign write_slot = check_slot;
    assign write_quote = matched ? check_quote : 128'd0;
    assign write_flags = {outside, !check_found, matched};

    // outcome pulses for the counters
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            match_pulse <= 1'b0;
            miss_pulse <= 1'b0;
            reject_pulse <= 1'b0;
        end else begin
            match_pulse <= check_valid && matched;
            miss_pulse <= check_valid && !check_found;
            reject_pulse <= check_valid && outside;
        end
    end

endmodule
