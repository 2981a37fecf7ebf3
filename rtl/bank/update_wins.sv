module update_wins (
    input  logic [47:0] new_ts,
    input  logic [47:0] stored_ts,
    output logic        wins
);

    // a reference replaces the stored one only when it is strictly newer
    assign wins = new_ts > stored_ts;

endmodule
