// Behavioural model of the kit SRAM macro, for simulation only

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];
    integer row;

    // random power-up contents
    initial begin
        for (row = 0; row < 256; row = row + 1) begin
            mem[row] = {$urandom, $urandom, $urandom, $urandom};
        end
    end

    // A write replaces the whole row, and the read port is undefined in that cycle.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= 128'bx;
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= 128'bx;
        end
    end

endmodule
