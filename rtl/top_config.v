module top_config (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        head_valid,
    input  wire        head_config,
    input  wire [3:0]  head_command,
    input  wire [21:0] head_key,
    output reg  [21:0] key,
    output reg         enable,
    output wire [21:0] next_key,
    output wire        next_enable,
    output wire        flush_token
);

// command bits: 0 write key, 1 write enable, 2 enable value, 3 flush
wire command_valid = head_valid & head_config;
wire write_key = command_valid & head_command[0];
wire write_enable = command_valid & head_command[1];

assign flush_token = command_valid & (head_command[0] | head_command[3]);

// the configuration in force in the next cycle, for the group loaded into the intake head
assign next_key = write_key ? head_key : key;
assign next_enable = write_enable ? head_command[2] : enable;

always @(posedge clk) begin
    if (!reset_n) begin
        key <= 22'd0;
        enable <= 1'b1;
    end else begin
        key <= next_key;
        enable <= next_enable;
    end
end

endmodule
