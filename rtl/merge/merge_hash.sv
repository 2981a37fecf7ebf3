module merge_hash #(
    parameter int WIDTH = 256
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_record,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_record,
    output logic [23:0]      out_hash
);

    logic [23:0] key;
    logic [23:0] folded;

    assign key = in_record[71:48];
    assign folded = key ^ (key >> 12);

    // multiply by 0x9E3779 as a carry-save sum
    // The constant is written with signed digits, 2^23 + 2^21 - 2^17 + 2^14 - 2^11
    // - 2^8 + 2^7 - 2^3 + 1, to get nine terms. Each negative term is inverted, and
    // the four ones that complete the negations enter at bit 0 of four carry vectors.
    logic [23:0] term [9];

    assign term[0] = folded;
    assign term[1] = folded << 7;
    assign term[2] = ~(folded << 3);
    assign term[3] = ~(folded << 8);
    assign term[4] = ~(folded << 11);
    assign term[5] = folded << 14;
    assign term[6] = ~(folded << 17);
    assign term[7] = folded << 21;
    assign term[8] = folded << 23;

    logic [23:0] sum [6];
    logic [23:0] carry [6];

    merge_carry_save u_level1a (
        .a       (term[0]),
        .b       (term[1]),
        .c       (term[2]),
        .carry_in(1'b1),
        .sum     (sum[0]),
        .carry   (carry[0])
    );

    merge_carry_save u_level1b (
        .a       (term[3]),
        .b       (term[4]),
        .c       (term[5]),
        .carry_in(1'b1),
        .sum     (sum[1]),
        .carry   (carry[1])
    );

    merge_carry_save u_level1c (
        .a       (term[6]),
        .b       (term[7]),
        .c       (term[8]),
        .carry_in(1'b1),
        .sum     (sum[2]),
        .carry   (carry[2])
    );

    merge_carry_save u_level2a (
        .a       (sum[0]),
        .b       (carry[0]),
        .c       (sum[1]),
        .carry_in(1'b1),
        .sum     (sum[3]),
        .carry   (carry[3])
    );

    merge_carry_save u_level2b (
        .a       (carry[1]),
        .b       (sum[2]),
        .c       (carry[2]),
        .carry_in(1'b0),
        .sum     (sum[4]),
        .carry   (carry[4])
    );

    merge_carry_save u_level3 (
        .a       (sum[3]),
        .b       (carry[3]),
        .c       (sum[4]),
        .carry_in(1'b0),
        .sum     (sum[5]),
        .carry   (carry[5])
    );

    logic [23:0] final_sum;
    logic [23:0] final_carry;

    merge_carry_save u_level4 (
        .a       (sum[5]),
        .b       (carry[5]),
        .c       (carry[4]),
        .carry_in(1'b0),
        .sum     (final_sum),
        .carry   (final_carry)
    );

    // stage register
    logic gated_clk;
    logic [WIDTH-1:0] stage_record;
    logic [23:0] stage_sum;
    logic [23:0] stage_carry;

    clock_gate u_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (in_valid),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        stage_record <= in_record;
        stage_sum <= final_sum;
        stage_carry <= final_carry;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    // carry-propagate add and fold
    logic [23:0] product;

    assign product = stage_sum + stage_carry;
    assign out_hash = product ^ (product >> 12);
    assign out_record = stage_record;

endmodule
