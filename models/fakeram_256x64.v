module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

reg [63:0] memory [0:255];

// a read on the edge of a write returns the old word
always @(posedge clk) begin
    if (ce_in) begin
        rd_out <= memory[addr_in];
    end
end

always @(posedge clk) begin
    if (ce_in && we_in) begin
        memory[addr_in] <= wd_in;
    end
end

endmodule
