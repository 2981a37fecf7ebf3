module bank_window #(
    parameter int DEPTH = 8
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    input  logic                  running,
    input  logic                  port_valid,
    input  logic [7:0]            request_set,
    input  logic [7:0]            lookup_set,
    input  logic [7:0]            decide_set,
    input  logic [13:0]           decide_tag,
    input  logic [47:0]           decide_ts,
    input  logic [127:0]          decide_quote,

    input  logic                  arrive,
    input  logic                  arrive_way,

    output logic                  same_set,
    output logic [1:0]            held,
    output logic [1:0][DEPTH-1:0] held_slot,
    output logic [1:0][13:0]      held_tag,
    output logic [1:0][47:0]      held_ts,
    output logic [DEPTH-1:0]      newest,

    input  logic [1:0][DEPTH-1:0] quote_source,
    output logic [1:0][127:0]     source_quote,

    output logic                  pick_valid,
    output logic                  write_back,
    output logic                  write_way,
    output logic [7:0]            write_set,
    output logic [61:0]           write_word,
    output logic [127:0]          write_quote,

    output logic                  retire_any,
    output logic                  drop_any
);

    logic [DEPTH-1:0] used;
    logic [DEPTH-1:0] visible;
    logic [DEPTH-1:0] written;
    logic [1:0]       hold [DEPTH];
    logic [DEPTH-1:0] older [DEPTH];

    logic [7:0]   entry_set [DEPTH];
    logic         entry_way [DEPTH];
    logic [13:0]  entry_tag [DEPTH];
    logic [47:0]  entry_ts [DEPTH];
    logic [127:0] entry_quote [DEPTH];

    // slot for an arriving entry
    logic [DEPTH-1:0] free_slot;
    logic [DEPTH-1:0] allocate;

    assign free_slot = ~used & (used + DEPTH'(1));
    assign allocate = free_slot & {DEPTH{arrive}};

    // set match, one cycle ahead of each use
    // Both vectors are built for the window as it will stand when they are used,
    // so the slot that the current decision may fill takes the decided set.
    logic [DEPTH-1:0] lookup_match;
    logic [DEPTH-1:0] decide_match;
    logic             request_same;

    assign request_same = decide_set == request_set;
    assign same_set = decide_set == lookup_set;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            lookup_match[i] <= free_slot[i] ? request_same : entry_set[i] == request_set;
            decide_match[i] <= free_slot[i] ? same_set : lookup_match[i];
        end
    end

    // visible entries for the lookup record
    always_comb begin
        for (int w = 0; w < 2; w++) begin
            held_tag[w] = '0;
            held_ts[w] = '0;
            for (int i = 0; i < DEPTH; i++) begin
                held_slot[w][i] = visible[i] & lookup_match[i] & (entry_way[i] == w[0]);
                held_tag[w] = held_tag[w] | ({14{held_slot[w][i]}} & entry_tag[i]);
                held_ts[w] = held_ts[w] | ({48{held_slot[w][i]}} & entry_ts[i]);
            end
            held[w] = |held_slot[w];
        end
    end

    // quotes for the decision
    always_comb begin
        for (int w = 0; w < 2; w++) begin
            source_quote[w] = '0;
            for (int i = 0; i < DEPTH; i++)
                source_quote[w] = source_quote[w] | ({128{quote_source[w][i]}} & entry_quote[i]);
        end
    end

    // oldest unwritten entry
    logic [DEPTH-1:0] unwritten;
    logic [DEPTH-1:0] oldest;
    logic [DEPTH-1:0] pick;

    assign unwritten = used & ~written;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            oldest[i] = unwritten[i];
            for (int j = 0; j < DEPTH; j++)
                if (j != i && unwritten[j] && older[j][i])
                    oldest[i] = 1'b0;
        end
    end

    // The pick is made a cycle before its write, while the record in the port
    // register shows that the next cycle has no read.
    assign pick_valid = running & ~port_valid & (|unwritten);
    assign pick = oldest & {DEPTH{pick_valid}};

    always_comb begin
        write_way = 1'b0;
        write_set = '0;
        write_word = '0;
        write_quote = '0;
        for (int i = 0; i < DEPTH; i++) begin
            write_way = write_way | (pick[i] & entry_way[i]);
            write_set = write_set | ({8{pick[i]}} & entry_set[i]);
            write_word = write_word | ({62{pick[i]}} & {entry_tag[i], entry_ts[i]});
            write_quote = write_quote | ({128{pick[i]}} & entry_quote[i]);
        end
    end

    // arrival, hiding and retirement
    // An entry that the arrival hides in its own pick cycle is dropped and its
    // write is withdrawn, as if it had never been picked.
    logic [DEPTH-1:0] hide;
    logic [DEPTH-1:0] drop;
    logic [DEPTH-1:0] retire;
    logic [DEPTH-1:0] commit;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            hide[i] = arrive & visible[i] & decide_match[i] & (entry_way[i] == arrive_way);
            retire[i] = used[i] & written[i] & (hold[i] == 2'd0);
        end
    end

    assign drop = hide & ~written;
    assign commit = pick & ~hide;
    assign write_back = |commit;

    // writes go one a cycle and retire a fixed time later, so at most one retires a cycle
    assign retire_any = |retire;
    assign drop_any = |drop;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            used <= '0;
            visible <= '0;
            newest <= '0;
        end else begin
            used <= allocate | (used & ~drop & ~retire);
            visible <= allocate | (visible & ~hide & ~retire);
            newest <= allocate;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            written[i] <= ~allocate[i] & (written[i] | commit[i]);
            if (commit[i])
                hold[i] <= 2'd2;
            else if (hold[i] != 2'd0)
                hold[i] <= hold[i] - 2'd1;
        end
    end

    // age order, older[i][j] when slot i entered before slot j
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (allocate[i])
                    older[i][j] <= 1'b0;
                else if (allocate[j])
                    older[i][j] <= 1'b1;
            end
        end
    end

    // entry payload
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         gated_clk;
        logic [7:0]   set;
        logic         way;
        logic [13:0]  tag;
        logic [47:0]  ts;
        logic [127:0] quote;

        clock_gate u_gate (
            .clk      (clk),
            .reset_n  (reset_n),
            .enable   (allocate[i]),
            .scan_en  (scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            set <= decide_set;
            way <= arrive_way;
            tag <= decide_tag;
            ts <= decide_ts;
            quote <= decide_quote;
        end

        assign entry_set[i] = set;
        assign entry_way[i] = way;
        assign entry_tag[i] = tag;
        assign entry_ts[i] = ts;
        assign entry_quote[i] = quote;
    end

endmodule
