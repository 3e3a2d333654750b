// ==============================================================================
// window_datapath.sv    Shared word selection and rotation of the P1 beat
// ==============================================================================

module window_datapath (
    input  logic [7:0][7:0]             lane_owner,
    input  logic [7:0][4:0]             port_width,
    input  logic [7:0][1:0][15:0][63:0] port_head,
    input  logic [7:0][15:0][31:0]      port_pick,
    input  logic [7:0][3:0]             port_turn,
    input  logic [7:0][3:0]             port_phase,
    input  logic [7:0]                  port_from_q1,
    input  logic [7:0]                  port_from_q0,

    output logic [15:0][63:0]           cur_word,
    output logic [15:0][63:0]           next_word
);

    // Largest window of each port number
    function automatic int max_width(int p);
        return (p == 0) ? 16 : (p == 4) ? 8 : (p % 2 == 0) ? 4 : 2;
    endfunction

    // Port p can own position q, as entry q - 2p of its window
    function automatic bit can_own(int p, int q);
        return q >= 2 * p && q < 2 * p + max_width(p);
    endfunction

    // Entry c of a window of W words holds a word of Q0 | Q1 (index 16 and
    // up is Q1) whose index is c mod W
    function automatic bit class_word(int p, int c, int index);
        bit hit;
        hit = 1'b0;
        for (int width = 2; width <= max_width(p); width = width * 2)
            if (c < width && index % width == c && index < 16 + width)
                hit = 1'b1;
        return hit;
    endfunction

    // ------------------------------------------------------------------------------
    // Owner of each position
    // ------------------------------------------------------------------------------

    // Line coverage in the Verilator build crashes on a call of can_own in the
    // owner loop, so the positions come from a constant table.
    function automatic logic [15:0][7:0] ownable_positions();
        logic [15:0][7:0] ownable;
        for (int q = 0; q < 16; q++)
            for (int p = 0; p < 8; p++)
                ownable[q][p] = can_own(p, q);
        return ownable;
    endfunction

    localparam logic [15:0][7:0] OWNABLE = ownable_positions();

    logic [15:0][7:0] own;
    logic [15:0][4:0] width;
    logic [15:0][3:0] turn, phase;

    always_comb begin
        for (int q = 0; q < 16; q++) begin
            own[q]   = '0;
            width[q] = '0;
            turn[q]  = '0;
            phase[q] = '0;
            for (int p = 0; p < 8; p++) begin
                if (OWNABLE[q][p] && lane_owner[q / 2][p]) begin
                    own[q][p] = 1'b1;
                    width[q]  = width[q] | port_width[p];
                    turn[q]   = turn[q] | port_turn[p];
                    phase[q]  = phase[q] | port_phase[p];
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Entries before rotation
    // ------------------------------------------------------------------------------

    logic [15:0][63:0] cur_entry, next_entry;

    for (genvar q = 0; q < 16; q++) begin : g_position
        logic [7:0][63:0] cur_part, next_part;

        for (genvar p = 0; p < 8; p++) begin : g_port
            if (can_own(p, q)) begin : g_own
                localparam int ENTRY = q - 2 * p;

                always_comb begin
                    cur_part[p] = '0;
                    for (int k = 0; k < 32; k++)
                        if (class_word(p, ENTRY, k) && port_pick[p][ENTRY][k])
                            cur_part[p] = cur_part[p] | port_head[p][k / 16][k % 16];
                end

                assign next_part[p] = ({64{port_from_q1[p]}} & port_head[p][1][ENTRY]) |
                                      ({64{port_from_q0[p]}} & port_head[p][0][ENTRY]);
            end else begin : g_none
                assign cur_part[p]  = '0;
                assign next_part[p] = '0;
            end
        end

        always_comb begin
            cur_entry[q]  = '0;
            next_entry[q] = '0;
            for (int p = 0; p < 8; p++) begin
                if (own[q][p]) cur_entry[q] = cur_entry[q] | cur_part[p];
                if (own[q][p]) next_entry[q] = next_entry[q] | next_part[p];
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Rotation within each window
    // ------------------------------------------------------------------------------

    // Level h turns each block of 2h positions by the amount mod 2h, from
    // halves already turned by the amount mod h. A position keeps the word
    // of its own half or takes that of the other half. Levels wider than the
    // window pass the words straight, so one rotator serves every width.
    function automatic logic [15:0][63:0] turn_level(logic [15:0][63:0] words, logic [15:0][3:0] amount,
                                                     logic [15:0][4:0] window, int half);
        logic [15:0][63:0] moved;
        for (int q = 0; q < 16; q++) begin
            logic active, keep;
            active   = {1'b0, window[q]} >= 6'(2 * half);
            keep     = !active || ((4'(q % half) >= (amount[q] & 4'(half - 1))) ^ amount[q][$clog2(half)]);
            moved[q] = keep ? words[q] : words[q ^ half];
        end
        return moved;
    endfunction

    logic [4:0][15:0][63:0] cur_level, next_level;

    assign cur_level[0]  = cur_entry;
    assign next_level[0] = next_entry;

    for (genvar level = 0; level < 4; level++) begin : g_level
        assign cur_level[level + 1]  = turn_level(cur_level[level], turn, width, 1 << level);
        assign next_level[level + 1] = turn_level(next_level[level], phase, width, 1 << level);
    end

    assign cur_word  = cur_level[4];
    assign next_word = next_level[4];

endmodule
