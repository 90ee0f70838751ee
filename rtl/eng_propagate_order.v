// Propagation read order

module eng_propagate_order #(
    parameter STRIDE = 1
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire       step,

    output reg        active_q,
    output reg  [1:0] pass_q,
    output reg  [5:0] row_q,
    output reg  [4:0] word_q,
    output wire       row_first,
    output wire       pass_last,
    output wire       sequence_last
);

    localparam [4:0] WORD_STEP = STRIDE;

    // Pass 3 reads words 1 to 30 only, and a stride of 8 walks the luma segments
    wire       trimmed    = (STRIDE == 1) && (pass_q == 2'd3);
    wire [4:0] first_word = trimmed ? 5'd1 : 5'd0;
    wire [4:0] last_word  = trimmed ? 5'd30 : 5'd31 - WORD_STEP + 5'd1;
    wire [5:0] last_row   = 6'd0 - {4'd0, pass_q};
    wire       row_last   = (word_q == last_word);

    wire [4:0] next_first_word = ((STRIDE == 1) && (pass_q == 2'd2)) ? 5'd1 : 5'd0;

    assign row_first     = (word_q == first_word);
    assign pass_last     = row_last && (row_q == last_row);
    assign sequence_last = pass_last && (pass_q == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
        end else if (start) begin
            active_q <= 1'b1;
        end else if (step && sequence_last) begin
            active_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pass_q <= 2'd1;
            row_q  <= 6'd0;
            word_q <= 5'd0;
        end else if (step && active_q) begin
            if (pass_last) begin
                pass_q <= pass_q + 2'd1;
                row_q  <= {4'd0, pass_q};
                word_q <= next_first_word;
            end else if (row_last) begin
                row_q  <= row_q + 6'd1;
                word_q <= first_word;
            end else begin
                word_q <= word_q + WORD_STEP;
            end
        end
    end

endmodule
