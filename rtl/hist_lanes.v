module hist_lanes (
    input  wire [3:0] lane_valid,
    input  wire [3:0] lane_dir,
    input  wire [3:0] lane_path,
    output reg  [2:0] count,
    output reg  [3:0] dir,
    output reg  [3:0] path
);

integer lane;

// pack valid lanes in lane order, unused bits 0
always @(*) begin
    count = 3'd0;
    dir   = 4'd0;
    path  = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
        if (lane_valid[lane]) begin
            dir[count[1:0]]  = lane_dir[lane];
            path[count[1:0]] = lane_path[lane];
            count            = count + 3'd1;
        end
    end
end

endmodule
