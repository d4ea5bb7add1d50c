module line_state (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         clear_all,
    input  logic [7:0]   read_set,
    output logic [3:0]   read_valid,
    input  logic         touch,
    input  logic [7:0]   touch_set,
    input  logic [3:0]   touch_way,
    input  logic         install,
    input  logic [7:0]   install_set,
    input  logic [255:0] install_select,
    output logic [3:0]   victim,
    input  logic         clear,
    input  logic [7:0]   clear_set,
    input  logic [3:0]   clear_ways
);

    logic [3:0]   valid [256];
    // one vector for each pseudo-lru bit, so that synthesis keeps each set's bits as registers of
    // their own: as an array of 256 words it was reshaped into two 384-bit words, whose registers
    // the sign-off rtl check could not pair with the RTL's (run route_5)
    logic [255:0] recency_0;
    logic [255:0] recency_1;
    logic [255:0] recency_2;
    logic [3:0]   set_valid;
    logic [2:0]   set_recency;
    logic         touch_same;
    logic         clear_same;
    logic         touch_low;
    logic [3:0]   fill_valid;
    logic [2:0]   fill_recency;
    logic [3:0]   replace_way;
    logic         victim_low;
    logic [255:0] touch_select;
    logic [255:0] clear_select;

    // two-level decode of a set or slot number
    function automatic logic [255:0] decode(input logic [7:0] number);
        logic [15:0]  high;
        logic [15:0]  low;
        logic [255:0] result;
        high = 16'd1 << number[7:4];
        low = 16'd1 << number[3:0];
        for (int i = 0; i < 256; i++) begin
            result[i] = high[i / 16] && low[i % 16];
        end
        return result;
    endfunction

    // valid bits of the set read at each edge
    always_ff @(posedge clk) begin
        read_valid <= valid[read_set];
    end

    // state of the fill's set after each edge, with that edge's hit update and clear forwarded
    always_comb begin
        set_valid = 4'b0000;
        set_recency = 3'b000;
        for (int set = 0; set < 256; set++) begin
            set_valid = set_valid | (valid[set] & {4{install_select[set]}});
            set_recency = set_recency
                        | ({recency_2[set], recency_1[set], recency_0[set]} & {3{install_select[set]}});
        end
    end

    assign touch_same = touch && touch_set == install_set;
    assign clear_same = clear && clear_set == install_set;
    assign touch_low = touch_way[0] || touch_way[1];

    always_ff @(posedge clk) begin
        if (clear_same) begin
            fill_valid <= set_valid & ~clear_ways;
        end
        else begin
            fill_valid <= set_valid;
        end
        if (touch_same) begin
            fill_recency[0] <= touch_low;
        end
        else begin
            fill_recency[0] <= set_recency[0];
        end
        if (touch_same && touch_low) begin
            fill_recency[1] <= touch_way[0];
        end
        else begin
            fill_recency[1] <= set_recency[1];
        end
        if (touch_same && !touch_low) begin
            fill_recency[2] <= touch_way[2];
        end
        else begin
            fill_recency[2] <= set_recency[2];
        end
    end

    // victim: lowest invalid way, else the way that the pseudo-lru names
    assign replace_way[0] = !fill_recency[0] && !fill_recency[1];
    assign replace_way[1] = !fill_recency[0] && fill_recency[1];
    assign replace_way[2] = fill_recency[0] && !fill_recency[2];
    assign replace_way[3] = fill_recency[0] && fill_recency[2];

    always_comb begin
        if (!fill_valid[0]) begin
            victim = 4'b0001;
        end
        else if (!fill_valid[1]) begin
            victim = 4'b0010;
        end
        else if (!fill_valid[2]) begin
            victim = 4'b0100;
        end
        else if (!fill_valid[3]) begin
            victim = 4'b1000;
        end
        else begin
            victim = replace_way;
        end
    end

    assign victim_low = victim[0] || victim[1];

    assign touch_select = decode(touch_set);
    assign clear_select = decode(clear_set);

    // valid bits
    always_ff @(posedge clk) begin
        for (int set = 0; set < 256; set++) begin
            if (!reset_n || clear_all) begin
                valid[set] <= 4'b0000;
            end
            else if (install && install_select[set]) begin
                valid[set] <= valid[set] | victim;
            end
            else if (clear && clear_select[set]) begin
                valid[set] <= valid[set] & ~clear_ways;
            end
        end
    end

    // pseudo-lru: an access writes bit 0 and the bit of its way's half with constants of the way, so the
    // bits are never read back. They have no reset, because any start value gives a legal victim.
    always_ff @(posedge clk) begin
        for (int set = 0; set < 256; set++) begin
            if (install && install_select[set]) begin
                recency_0[set] <= victim_low;
                if (victim_low) begin
                    recency_1[set] <= victim[0];
                end
                else begin
                    recency_2[set] <= victim[2];
                end
            end
            else if (touch && touch_select[set]) begin
                recency_0[set] <= touch_low;
                if (touch_low) begin
                    recency_1[set] <= touch_way[0];
                end
                else begin
                    recency_2[set] <= touch_way[2];
                end
            end
        end
    end

endmodule
