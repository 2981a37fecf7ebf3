module merge_carry_save (
    input  logic [23:0] a,
    input  logic [23:0] b,
    input  logic [23:0] c,
    input  logic        carry_in,
    output logic [23:0] sum,
    output logic [23:0] carry
);

    logic [22:0] majority;

    assign sum = a ^ b ^ c;
    assign majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    assign carry = {majority, carry_in};

endmodule
