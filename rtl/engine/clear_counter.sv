module clear_counter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        enable,
    input  logic        clear,
    input  logic [2:0]  increment,
    output logic [31:0] count
);

    logic [31:0] base;
    logic [2:0]  added;

    // a clear in the cycle of an increment keeps that increment
    assign base = clear ? 32'd0 : count;
    assign added = enable ? increment : 3'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count <= 32'd0;
        end else begin
            count <= base + 32'(added);
        end
    end

endmodule
