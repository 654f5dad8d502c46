module hist_fold #(
    parameter WIDTH = 10,
    parameter SHIFT = 0
) (
    input  wire [WIDTH-1:0] start,
    input  wire [2:0]       count,
    input  wire [3:0]       dir,
    input  wire [3:0]       outgoing,
    output wire [WIDTH-1:0] result
);

// The update is linear, so the start value only rotates by count and the
// branch terms are summed apart from it. That keeps them out of the loop.
reg [WIDTH-1:0] rotated;

always @(*) begin
    case (count)
        3'd0:    rotated = start;
        3'd1:    rotated = {start[WIDTH-2:0], start[WIDTH-1]};
        3'd2:    rotated = {start[WIDTH-3:0], start[WIDTH-1:WIDTH-2]};
        3'd3:    rotated = {start[WIDTH-4:0], start[WIDTH-1:WIDTH-3]};
        default: rotated = {start[WIDTH-5:0], start[WIDTH-1:WIDTH-4]};
    endcase
end

// branch terms at their final positions
reg [WIDTH-1:0] insert;
integer step;

always @(*) begin
    insert = {WIDTH{1'b0}};
    for (step = 0; step < 4; step = step + 1) begin
        if (step < count) begin
            insert        = {insert[WIDTH-2:0], insert[WIDTH-1]};
            insert[0]     = insert[0] ^ dir[step];
            insert[SHIFT] = insert[SHIFT] ^ outgoing[step];
        end
    end
end

assign result = rotated ^ insert;

endmodule
