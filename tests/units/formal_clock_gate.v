// Function of the ASAP7 clock gate for the formal tools, which can't read the kit's latch primitive
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enabled;

    always @* begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
