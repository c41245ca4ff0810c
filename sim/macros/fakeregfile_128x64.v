// Simulation model of the fakeregfile_128x64 macro (black box in synthesis)
module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];
    integer i;

    // The array starts at zero so that no X leaves the model and both
    // simulators agree. The real macro powers up with random contents.
    initial begin
        for (i = 0; i < 128; i = i + 1)
            mem[i] = 64'd0;
        rdata_out = 64'd0;
    end

    // masked write, a set mask bit writes that bit
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    // A read of the address written at the same edge returns the old word,
    // as in the macro. The nonblocking write lands after the read has sampled.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
