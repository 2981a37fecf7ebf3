module bank_lookup #(
    parameter int DEPTH = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    input  logic                  lookup_valid,
    input  logic [13:0]           lookup_tag,
    input  logic [47:0]           lookup_ts,
    input  logic [13:0]           decide_tag,
    input  logic [47:0]           decide_ts,

    input  logic                  same_set,
    input  logic                  arrive,
    input  logic                  arrive_way,

    input  logic [1:0]            held,
    input  logic [1:0][DEPTH-1:0] held_slot,
    input  logic [1:0][13:0]      held_tag,
    input  logic [1:0][47:0]      held_ts,

    output logic [1:0]            prior_way,
    output logic                  prior_hit,
    output logic                  prior_wins,
    output logic [47:0]           prior_ts,
    output logic [1:0]            window_way,
    output logic [1:0]            window_hit,
    output logic [1:0]            window_wins,
    output logic [1:0][47:0]      window_ts,
    output logic [1:0][DEPTH-1:0] window_slot,
    output logic                  window1_before_window0,
    output logic                  window1_before_prior,
    output logic                  prior_before_window0
);

    // the record now deciding is the prior of the lookup record
    logic [1:0] prior_way_next;
    logic       prior_wins_next;

    assign prior_way_next[0] = arrive & same_set & ~arrive_way;
    assign prior_way_next[1] = arrive & same_set & arrive_way;

    update_wins u_prior_wins (
        .new_ts   (lookup_ts),
        .stored_ts(decide_ts),
        .wins     (prior_wins_next)
    );

    // visible window entries of the lookup set
    logic [1:0] window_wins_next;

    for (genvar w = 0; w < 2; w++) begin : g_way
        update_wins u_window_wins (
            .new_ts   (lookup_ts),
            .stored_ts(held_ts[w]),
            .wins     (window_wins_next[w])
        );
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            prior_way <= '0;
        else
            prior_way <= prior_way_next;
    end

    always_ff @(posedge clk) begin
        prior_hit <= decide_tag == lookup_tag;
        prior_wins <= prior_wins_next;
        for (int w = 0; w < 2; w++) begin
            window_way[w] <= held[w];
            window_hit[w] <= held[w] & (held_tag[w] == lookup_tag);
            window_wins[w] <= window_wins_next[w];
        end
    end

    // eviction order among the same candidates, way 1 older only when strictly so
    always_ff @(posedge clk) begin
        window1_before_window0 <= held_ts[1] < held_ts[0];
        window1_before_prior <= held_ts[1] < decide_ts;
        prior_before_window0 <= decide_ts < held_ts[0];
    end

    // timestamps and slots for the decision
    logic gated_clk;

    clock_gate u_gate (
        .clk      (clk),
        .reset_n  (reset_n),
        .enable   (lookup_valid),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        prior_ts <= decide_ts;
        window_ts <= held_ts;
        window_slot <= held_slot;
    end

endmodule
