module merge_arbiter (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [3:0]  credit_window,
    input  logic        credit_slot,

    input  logic        event_valid,
    input  logic [47:0] event_ts,
    input  logic [47:0] event_next_ts,
    input  logic [47:0] event_floor,
    input  logic        event_idle,

    input  logic        reference_valid,
    input  logic [47:0] reference_ts,
    input  logic [1:0]  reference_bank,
    input  logic [47:0] reference_next_ts,
    input  logic [47:0] reference_floor,
    input  logic        reference_idle,

    output logic        event_go,
    output logic        reference_go,
    output logic        select_reference,
    output logic [5:0]  slot,
    output logic        ready
);

    // credit inputs
    logic [3:0] window_returned;
    logic       slot_returned;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            window_returned <= '0;
            slot_returned <= 1'b0;
        end else begin
            window_returned <= credit_window;
            slot_returned <= credit_slot;
        end
    end

    // order flags, one cycle ahead
    // Each flag is the compare for the heads of the coming cycle. The candidates
    // are the present head and the record behind it, and the pop picks one of the
    // precomputed compares at the end of the cycle. The floor compares use this
    // cycle's floor in the next cycle, which only delays a release.
    logic heads_first;
    logic event_floor_first;
    logic floor_reference_first;

    logic first_heads;
    logic first_event_next;
    logic first_reference_next;
    logic first_both_next;
    logic first_event_floor;
    logic first_event_next_floor;
    logic first_floor_reference;
    logic first_floor_reference_next;

    event_first u_heads (
        .event_ts    (event_ts),
        .reference_ts(reference_ts),
        .first       (first_heads)
    );

    event_first u_event_next (
        .event_ts    (event_next_ts),
        .reference_ts(reference_ts),
        .first       (first_event_next)
    );

    event_first u_reference_next (
        .event_ts    (event_ts),
        .reference_ts(reference_next_ts),
        .first       (first_reference_next)
    );

    event_first u_both_next (
        .event_ts    (event_next_ts),
        .reference_ts(reference_next_ts),
        .first       (first_both_next)
    );

    event_first u_event_floor (
        .event_ts    (event_ts),
        .reference_ts(reference_floor),
        .first       (first_event_floor)
    );

    event_first u_event_next_floor (
        .event_ts    (event_next_ts),
        .reference_ts(reference_floor),
        .first       (first_event_next_floor)
    );

    event_first u_floor_reference (
        .event_ts    (event_floor),
        .reference_ts(reference_ts),
        .first       (first_floor_reference)
    );

    event_first u_floor_reference_next (
        .event_ts    (event_floor),
        .reference_ts(reference_next_ts),
        .first       (first_floor_reference_next)
    );

    logic event_advance;
    logic reference_advance;

    assign event_advance = event_go | ~event_valid;
    assign reference_advance = reference_go | ~reference_valid;

    always_ff @(posedge clk) begin
        case ({event_advance, reference_advance})
            2'b00: heads_first <= first_heads;
            2'b10: heads_first <= first_event_next;
            2'b01: heads_first <= first_reference_next;
            default: heads_first <= first_both_next;
        endcase
        event_floor_first <= event_advance ? first_event_next_floor : first_event_floor;
        floor_reference_first <= reference_advance ? first_floor_reference_next : first_floor_reference;
    end

    // release rules
    logic [3:0] window_open;
    logic       window_ok;
    logic       slot_open;

    assign window_ok = window_open[reference_bank];

    assign event_go = ready & event_valid & slot_open & (reference_valid ? heads_first : reference_idle & event_floor_first);
    assign reference_go = ready & reference_valid & window_ok & (event_valid ? ~heads_first : event_idle & ~floor_reference_first);

    // names the released record whenever one is released
    assign select_reference = reference_valid & (~event_valid | ~heads_first);

    // window credits
    logic [3:0] window_seen;

    for (genvar b = 0; b < 4; b++) begin : g_window
        logic [3:0] count;
        logic [3:0] topped;
        logic       taken;

        assign topped = count + {3'd0, window_returned[b]};
        assign taken = reference_go & (reference_bank == 2'(b));

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                count <= '0;
                window_open[b] <= 1'b0;
                window_seen[b] <= 1'b0;
            end else begin
                count <= topped - {3'd0, taken};
                window_open[b] <= taken ? (topped > 4'd1) : (topped != 4'd0);
                window_seen[b] <= window_seen[b] | window_returned[b];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            ready <= 1'b0;
        else
            ready <= &window_seen;
    end

    // slot credits and slot count
    logic [6:0] slot_credits;
    logic [6:0] slot_topped;

    assign slot_topped = slot_credits + {6'd0, slot_returned};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_credits <= 7'd64;
            slot_open <= 1'b1;
            slot <= '0;
        end else begin
            slot_credits <= slot_topped - {6'd0, event_go};
            slot_open <= event_go ? (slot_topped > 7'd1) : (slot_topped != 7'd0);
            slot <= slot + {5'd0, event_go};
        end
    end

endmodule
