// Simulation model of the fakeram_256x128 macro (black box in synthesis)
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];
    integer i;

    // The array starts at zero so that no X leaves the model and both
    // simulators agree. The real macro powers up with random contents.
    initial begin
        for (i = 0; i < 256; i = i + 1)
            mem[i] = 128'd0;
        rd_out = 128'd0;
    end

    // write
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
    end

    // read, output held otherwise
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
