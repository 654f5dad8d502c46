module hist_buffer #(
    parameter [71:0] LENGTHS = 72'd0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [8:0]   start_pointer,
    input  wire         group_valid,
    input  wire [2:0]   group_count,
    input  wire [3:0]   group_dir,
    input  wire         write_valid,
    input  wire [8:0]   write_pointer,
    input  wire [2:0]   write_count,
    input  wire [3:0]   write_bits,
    output wire [151:0] coarse
);

reg  [511:0] history;
wire [511:0] history_next;

// inserted bits, the checkpoint write winning over the group
wire [3:0]   group_on;
wire [3:0]   write_on;
wire [511:0] group_hit;
wire [511:0] write_hit;
wire [3:0]   group_word_bits;
wire [3:0]   write_word_bits;

genvar step;
generate
    for (step = 0; step < 4; step = step + 1) begin : insert_step
        assign group_on[step] = group_valid & (group_count > step);
        assign write_on[step] = write_valid & (write_count > step);
    end
endgenerate

hist_insert u_group_insert (
    .pointer  (start_pointer),
    .enable   (group_on),
    .bits     (group_dir),
    .hit      (group_hit),
    .word_bits(group_word_bits)
);

hist_insert u_write_insert (
    .pointer  (write_pointer),
    .enable   (write_on),
    .bits     (write_bits),
    .hit      (write_hit),
    .word_bits(write_word_bits)
);

genvar position;
generate
    for (position = 0; position < 512; position = position + 1) begin : history_bit
        assign history_next[position] = write_hit[position] ? write_word_bits[position % 4] :
                                        group_hit[position] ? group_word_bits[position % 4] :
                                        history[position];
    end
endgenerate

always @(posedge clk) begin
    if (reset) begin
        history <= 512'd0;
    end else begin
        history <= history_next;
    end
end

// Rotate by the upper pointer bits, so rotated[j] = history[16 * start_pointer[8:4] + j].
// The largest shift goes first, so the last levels keep only the bits the windows use.
wire [512*6-1:0] rotated;

assign rotated[511:0] = history;

genvar level;
genvar bit_index;
generate
    for (level = 0; level < 5; level = level + 1) begin : rotate_level
        for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : rotate_bit
            assign rotated[512*(level+1) + bit_index] = start_pointer[8-level] ?
                rotated[512*level + (bit_index + (256 >> level)) % 512] :
                rotated[512*level + bit_index];
        end
    end
endgenerate

// candidate m of table k is history[16 * start_pointer[8:4] + m + 1 - L(k)]
genvar k;
genvar candidate;
generate
    for (k = 0; k < 8; k = k + 1) begin : coarse_table
        for (candidate = 0; candidate < 19; candidate = candidate + 1) begin : coarse_bit
            assign coarse[19*k + candidate] =
                rotated[512*5 + (513 + candidate - LENGTHS[9*k +: 9]) % 512];
        end
    end
endgenerate

endmodule
