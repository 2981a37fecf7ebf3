module bank_credit #(
    parameter int DEPTH = 8
) (
    input  logic clk,
    input  logic reset_n,
    input  logic clear_done,
    input  logic retire,
    input  logic drop,
    input  logic lose,
    output logic credit_window
);

    localparam int WIDTH = $clog2(DEPTH + 1);

    logic [WIDTH-1:0] pending;
    logic [WIDTH-1:0] due;
    logic             pulse;

    // drop and lose never come in one cycle, so at most two fall due besides the clear
    assign due = pending + (clear_done ? WIDTH'(DEPTH) : '0) + WIDTH'(retire) + WIDTH'(drop | lose);
    assign pulse = due != '0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending <= '0;
            credit_window <= 1'b0;
        end else begin
            pending <= due - WIDTH'(pulse);
            credit_window <= pulse;
        end
    end

endmodule
