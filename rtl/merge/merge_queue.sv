module merge_queue #(
    parameter int WIDTH = 280
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_entry,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_entry,
    output logic [47:0]      next_ts
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0] valid;
    logic [DEPTH:0]   occupied;
    logic [DEPTH-1:0] lower;
    logic [WIDTH-1:0] entry [DEPTH];

    assign occupied = {1'b0, valid};
    assign lower = {valid[DEPTH-2:0], 1'b1};

    // entries
    // Each entry takes its successor if that one is occupied and the incoming
    // record otherwise, so the data select never waits for the pop decision.
    // The pop reaches only the clock-gate enables.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic load;
        logic gated_clk;
        logic [WIDTH-1:0] source;

        assign load = pop | (~valid[i] & in_valid);

        if (i == DEPTH - 1) begin : g_last
            assign source = in_entry;
        end else begin : g_inner
            assign source = occupied[i+1] ? entry[i+1] : in_entry;
        end

        clock_gate u_gate (
            .clk      (clk),
            .reset_n  (reset_n),
            .enable   (load),
            .scan_en  (scan_en),
            .gated_clk(gated_clk)
        );

        logic [WIDTH-1:0] value;

        always_ff @(posedge gated_clk) begin
            value <= source;
        end

        assign entry[i] = value;
    end

    // occupancy
    logic [DEPTH-1:0] valid_next;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop)
                valid_next[i] = occupied[i+1] | (valid[i] & in_valid);
            else
                valid_next[i] = valid[i] | (in_valid & lower[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            valid <= '0;
        else
            valid <= valid_next;
    end

    assign head_valid = valid[0];
    assign head_entry = entry[0];

    // timestamp of the record that becomes head after a pop
    assign next_ts = valid[1] ? entry[1][47:0] : in_entry[47:0];

endmodule
