// ==============================================================================
// gearbox.sv    Lane staging and PCS output registers
// ==============================================================================

module gearbox #(
    parameter int LANE_STAGING_WORDS = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,

    input  logic [15:0][63:0] p1_word,
    input  logic [15:0][3:0]  p1_code,
    input  logic [15:0]       p1_word_valid,
    input  logic [7:0]        p1_pending,
    input  logic [7:0]        pending_next,
    input  logic [7:0]        pair_next,
    input  logic [7:0]        pcs_ready,
    input  logic [7:0]        lane_clear,

    output logic [7:0]        lane_take,
    output logic [7:0]        lane_blocked,
    output logic [7:0]        pcs_valid,
    output logic [1023:0]     pcs_data,
    output logic [63:0]       pcs_ctrl,
    output logic [7:0]        lane_idle
);

    // A lane holding the lone first word of a pair may take a full pair on top
    // of LANE_STAGING_WORDS. Without this one extra word a lane whose stream
    // position is odd stalls every other cycle at a depth of 2.
    localparam int DEPTH      = LANE_STAGING_WORDS + 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int EVEN_DEPTH = (DEPTH + 1) / 2;
    localparam int ODD_DEPTH  = DEPTH / 2;

    // Position 2l of the P1 beat always carries word 0 of a pair and 2l+1
    // word 1, so each has its own bank and a staged lane holds at most one
    // more word 0 than word 1.
    for (genvar l = 0; l < 8; l++) begin : g_lane
        // The output pair is stored inverted, so that the inverted output of
        // the kit's flop drives pcs_data directly. The staging words are
        // stored as taken, because their clock gates leave no multiplexer in
        // front of the flop to absorb an inverter.
        logic [EVEN_DEPTH-1:0][67:0] even_q;
        logic [ODD_DEPTH-1:0][67:0]  odd_q;
        logic [EVEN_DEPTH-1:0]       even_head_q, even_tail_q;
        logic [ODD_DEPTH-1:0]        odd_head_q, odd_tail_q;
        logic [COUNT_BITS-1:0]       count_q;
        logic                        room_one_q, room_two_q, room_one_d, room_two_d;
        logic                        out_valid_q;
        logic [1:0][67:0]            out_n_q;

        logic [67:0]                 even_word, odd_word, even_staged, odd_staged;
        logic                        take, load, out_valid_d, store_even, store_odd;
        logic [COUNT_BITS:0]         avail;
        logic [COUNT_BITS-1:0]       count_d;
        logic [1:0][67:0]            out_d;

        assign even_word = {p1_code[2*l],     p1_word[2*l]};
        assign odd_word  = {p1_code[2*l + 1], p1_word[2*l + 1]};

        // The room for one and for two words is registered, so the take is a
        // select of flops.
        assign take = p1_pending[l] &&
                      ((p1_word_valid[2*l] && p1_word_valid[2*l + 1]) ? room_two_q : room_one_q);
        assign lane_take[l] = take;
        assign store_even   = take && p1_word_valid[2*l];
        assign store_odd    = take && p1_word_valid[2*l + 1];

        // Oldest staged word of each bank
        always_comb begin
            even_staged = '0;
            odd_staged  = '0;
            for (int e = 0; e < EVEN_DEPTH; e++)
                if (even_head_q[e]) even_staged = even_staged | even_q[e];
            for (int e = 0; e < ODD_DEPTH; e++)
                if (odd_head_q[e]) odd_staged = odd_staged | odd_q[e];
        end

        // G2 takes the staged words first, then the words taken now
        always_comb begin
            avail = {1'b0, count_q} + (COUNT_BITS + 1)'(store_even) + (COUNT_BITS + 1)'(store_odd);
            load  = (!out_valid_q || pcs_ready[l]) && avail >= (COUNT_BITS + 1)'(2);

            out_d[0] = count_q != '0 ? even_staged : even_word;
            out_d[1] = count_q >= COUNT_BITS'(2) ? odd_staged : odd_word;

            count_d     = COUNT_BITS'(load ? avail - (COUNT_BITS + 1)'(2) : avail);
            out_valid_d = load || (out_valid_q && !pcs_ready[l]);

            room_one_d  = {1'b0, count_d} + (COUNT_BITS + 1)'(1) <=
                          (COUNT_BITS + 1)'(LANE_STAGING_WORDS) + (COUNT_BITS + 1)'(count_d[0]);
            room_two_d  = {1'b0, count_d} + (COUNT_BITS + 1)'(2) <=
                          (COUNT_BITS + 1)'(LANE_STAGING_WORDS) + (COUNT_BITS + 1)'(count_d[0]);
            if (!rst_n || lane_clear[l]) begin
                room_one_d = 1'b1;
                room_two_d = 1'b1;
            end
        end

        // Words taken now are written behind the staged ones, even when G2
        // takes them at once, and the head then steps over them. Each word
        // is clocked only by its write.
        for (genvar e = 0; e < EVEN_DEPTH; e++) begin : g_even
            logic        even_clk;
            logic [67:0] word_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (store_even && even_tail_q[e]),
                .test_enable (test_enable),
                .gated_clk   (even_clk)
            );

            always_ff @(posedge even_clk) word_q <= even_word;

            assign even_q[e] = word_q;
        end

        for (genvar e = 0; e < ODD_DEPTH; e++) begin : g_odd
            logic        odd_clk;
            logic [67:0] word_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (store_odd && odd_tail_q[e]),
                .test_enable (test_enable),
                .gated_clk   (odd_clk)
            );

            always_ff @(posedge odd_clk) word_q <= odd_word;

            assign odd_q[e] = word_q;
        end

        // The load is the enable of a clock gate, so pcs_ready reaches one
        // gate input and not the 136 flops of the pair.
        logic out_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (out_clk)
        );

        always_ff @(posedge out_clk) out_n_q <= ~out_d;

        // Whether the lane will hold its port back in the next cycle, from
        // the packer's next pending words and the next room. The packer's
        // advance then starts at this flop, and pcs_ready ends here.
        always_ff @(posedge clk) begin
            room_one_q      <= room_one_d;
            room_two_q      <= room_two_d;
            lane_blocked[l] <= pending_next[l] && !(pair_next[l] ? room_two_d : room_one_d);
        end

        always_ff @(posedge clk) begin
            if (!rst_n || lane_clear[l]) begin
                even_head_q  <= EVEN_DEPTH'(1);
                even_tail_q  <= EVEN_DEPTH'(1);
                odd_head_q   <= ODD_DEPTH'(1);
                odd_tail_q   <= ODD_DEPTH'(1);
                count_q      <= '0;
                out_valid_q  <= 1'b0;
                lane_idle[l] <= 1'b1;
            end else begin
                for (int e = 0; e < EVEN_DEPTH; e++) begin
                    if (load)       even_head_q[(e + 1) % EVEN_DEPTH] <= even_head_q[e];
                    if (store_even) even_tail_q[(e + 1) % EVEN_DEPTH] <= even_tail_q[e];
                end
                for (int e = 0; e < ODD_DEPTH; e++) begin
                    if (load)       odd_head_q[(e + 1) % ODD_DEPTH] <= odd_head_q[e];
                    if (store_odd)  odd_tail_q[(e + 1) % ODD_DEPTH] <= odd_tail_q[e];
                end
                count_q      <= count_d;
                out_valid_q  <= out_valid_d;
                lane_idle[l] <= count_d == '0 && !out_valid_d;
            end
        end

        assign pcs_valid[l]           = out_valid_q;
        assign pcs_data[128*l +: 128] = {~out_n_q[1][63:0], ~out_n_q[0][63:0]};
        assign pcs_ctrl[8*l +: 8]     = {~out_n_q[1][67:64], ~out_n_q[0][67:64]};
    end

endmodule
