module hist_insert (
    input  wire [8:0]   pointer,
    input  wire [3:0]   enable,
    input  wire [3:0]   bits,
    output reg  [511:0] hit,
    output wire [3:0]   word_bits
);

// Step i writes pointer + 1 + i, which lies in the pointer's 4-bit word or the
// next one. In both, bit b of the word takes step (b - pointer[1:0] - 1) mod 4.
wire [3:0] this_hit;
wire [3:0] next_hit;
wire [3:0] past_pointer = 4'b1110 << pointer[1:0];

genvar b;
generate
    for (b = 0; b < 4; b = b + 1) begin : word_bit
        localparam [1:0] POSITION = b;

        wire [1:0] step     = POSITION - pointer[1:0] - 2'd1;
        wire [3:0] step_hot = 4'd1 << step;
        wire       step_on  = |(enable & step_hot);

        assign word_bits[b] = bits[step];
        assign this_hit[b]  = step_on & past_pointer[b];
        assign next_hit[b]  = step_on & ~past_pointer[b];
    end
endgenerate

// word select
wire [7:0]   word_low  = 8'd1 << pointer[4:2];
wire [15:0]  word_high = 16'd1 << pointer[8:5];
reg  [127:0] word_hot;
integer      word;

always @(*) begin
    for (word = 0; word < 128; word = word + 1) begin
        word_hot[word] = word_high[word / 8] & word_low[word % 8];
    end
    for (word = 0; word < 128; word = word + 1) begin
        hit[4*word +: 4] = ({4{word_hot[word]}} & this_hit) |
                           ({4{word_hot[(word + 127) % 128]}} & next_hit);
    end
end

endmodule
