module bank_decide #(
    parameter int DEPTH = 8
) (
    input  logic                  decide_valid,
    input  logic                  decide_op,
    input  logic                  decide_read,
    input  logic [13:0]           decide_tag,
    input  logic [47:0]           decide_ts,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0][63:0]      read_meta,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0][127:0]     read_quote,

    input  logic [1:0]            prior_way,
    input  logic                  prior_hit,
    input  logic                  prior_wins,
    input  logic [47:0]           prior_ts,
    input  logic [1:0]            window_way,
    input  logic [1:0]            window_hit,
    input  logic [1:0]            window_wins,
    input  logic [1:0][47:0]      window_ts,
    input  logic [1:0][DEPTH-1:0] window_slot,
    input  logic                  window1_before_window0,
    input  logic                  window1_before_prior,
    input  logic                  prior_before_window0,

    input  logic [DEPTH-1:0]      newest,
    output logic [1:0][DEPTH-1:0] quote_source,
    input  logic [1:0][127:0]     source_quote,

    output logic                  arrive,
    output logic                  arrive_way,
    output logic                  lose,
    output logic                  evict,
    output logic                  result_valid,
    output logic                  result_found,
    output logic [47:0]           result_ref_ts,
    output logic [127:0]          result_quote
);

    // read data
    logic [1:0]       read_valid;
    logic [1:0][13:0] read_tag;
    logic [1:0][47:0] read_ts;
    logic [1:0]       read_hit;
    logic [1:0]       read_wins;

    for (genvar w = 0; w < 2; w++) begin : g_read
        assign read_valid[w] = decide_read & read_meta[w][62];
        assign read_tag[w] = read_meta[w][61:48];
        assign read_ts[w] = read_meta[w][47:0];
        assign read_hit[w] = read_valid[w] & (read_tag[w] == decide_tag);

        update_wins u_read_wins (
            .new_ts   (decide_ts),
            .stored_ts(read_ts[w]),
            .wins     (read_wins[w])
        );
    end

    // eviction order against the read data
    logic read1_before_read0;
    logic read1_before_window0;
    logic window1_before_read0;
    logic read1_before_prior;
    logic prior_before_read0;

    assign read1_before_read0 = read_ts[1] < read_ts[0];
    assign read1_before_window0 = read_ts[1] < window_ts[0];
    assign window1_before_read0 = window_ts[1] < read_ts[0];
    assign read1_before_prior = read_ts[1] < prior_ts;
    assign prior_before_read0 = prior_ts < read_ts[0];

    // merged ways: the prior decision, else a window entry, else the read data
    logic [1:0] way_valid;
    logic [1:0] way_hit;
    logic [1:0] way_wins;
    logic       older1;

    for (genvar w = 0; w < 2; w++) begin : g_way
        assign way_valid[w] = prior_way[w] | window_way[w] | read_valid[w];
        assign way_hit[w] = prior_way[w] ? prior_hit : (window_way[w] ? window_hit[w] : read_hit[w]);
        assign way_wins[w] = prior_way[w] ? prior_wins : (window_way[w] ? window_wins[w] : read_wins[w]);
    end

    always_comb begin
        if (prior_way[0])
            older1 = window_way[1] ? window1_before_prior : read1_before_prior;
        else if (prior_way[1])
            older1 = window_way[0] ? prior_before_window0 : prior_before_read0;
        else begin
            case (window_way)
                2'b11: older1 = window1_before_window0;
                2'b01: older1 = read1_before_window0;
                2'b10: older1 = window1_before_read0;
                default: older1 = read1_before_read0;
            endcase
        end
    end

    // update rule
    logic reference;
    logic wins;
    logic full;

    assign reference = decide_valid & decide_op;
    assign full = way_valid[0] & way_valid[1];

    always_comb begin
        if (way_hit[0]) begin
            wins = way_wins[0];
            arrive_way = 1'b0;
        end else if (way_hit[1]) begin
            wins = way_wins[1];
            arrive_way = 1'b1;
        end else begin
            wins = 1'b1;
            arrive_way = way_valid[0] & (~way_valid[1] | older1);
        end
    end

    assign arrive = reference & wins;
    assign lose = reference & ~wins;
    assign evict = reference & ~way_hit[0] & ~way_hit[1] & full;

    // event result
    logic [1:0][47:0]  way_ts;
    logic [1:0][127:0] way_quote;

    for (genvar w = 0; w < 2; w++) begin : g_result
        assign way_ts[w] = prior_way[w] ? prior_ts : (window_way[w] ? window_ts[w] : read_ts[w]);
        assign quote_source[w] = prior_way[w] ? newest : (window_way[w] ? window_slot[w] : '0);
        assign way_quote[w] = (prior_way[w] | window_way[w]) ? source_quote[w] : read_quote[w];
    end

    assign result_valid = decide_valid & ~decide_op;
    assign result_found = way_hit[0] | way_hit[1];
    assign result_ref_ts = ({48{way_hit[0]}} & way_ts[0]) | ({48{way_hit[1]}} & way_ts[1]);
    assign result_quote = ({128{way_hit[0]}} & way_quote[0]) | ({128{way_hit[1]}} & way_quote[1]);

endmodule
