// ==============================================================================
// row_convert.sv    Terminate conversion of the R3 row
// ==============================================================================

module row_convert (
    input  logic [1023:0]     rd_data,
    input  logic              last,
    input  logic [2:0]        tail_end,
    input  logic [3:0]        tail_word,
    input  logic              tail_full,

    output logic [15:0][63:0] row_word
);

    // The terminate column of a row ending on a word boundary is the next word,
    // so its position is decoded from bytes_m1 without forming the byte count.
    always_comb begin
        for (int w = 0; w < 16; w++) begin
            logic term_in, term_next;
            term_in   = last && !tail_full && tail_word == 4'(w);
            term_next = last && tail_full && w > 0 && tail_word == 4'(w - 1);
            for (int x = 0; x < 8; x++) begin
                logic is_fd, is_idle;
                is_fd   = (term_in && 4'(x) == {1'b0, tail_end} + 4'd1) || (term_next && x == 0);
                is_idle = (term_in && 4'(x) >  {1'b0, tail_end} + 4'd1) || (term_next && x > 0);
                if (is_fd)        row_word[w][8*x +: 8] = 8'hFD;
                else if (is_idle) row_word[w][8*x +: 8] = 8'h07;
                else              row_word[w][8*x +: 8] = rd_data[64*w + 8*x +: 8];
            end
        end
    end

endmodule
