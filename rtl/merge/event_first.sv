module event_first (
    input  logic [47:0] event_ts,
    input  logic [47:0] reference_ts,
    output logic        first
);

    // on equal timestamps the event leaves first
    assign first = event_ts <= reference_ts;

endmodule
