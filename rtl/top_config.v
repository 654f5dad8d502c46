module top_config (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        head_valid,
    input  wire        head_config,
    input  wire [3:0]  head_command,
    input  wire [21:0] head_key,
    output reg  [21:0] key,
    output reg         enable,
    output wire        flush_token
);

// command bits: 0 write key, 1 write enable, 2 enable value, 3 flush
wire command_valid = head_valid & head_config;
wire write_key = command_valid & head_command[0];
wire write_enable = command_valid & head_command[1];

assign flush_token = command_valid & (head_command[0] | head_command[3]);

always @(posedge clk) begin
    if (!reset_n) begin
        key <= 22'd0;
        enable <= 1'b1;
    end else begin
        if (write_key)
            key <= head_key;
        if (write_enable)
            enable <= head_command[2];
    end
end

endmodule
