// Counts the enabled ports of every SRAM macro at its clock edges, for the SRAM port check of the testbench

module sram_port_monitor (
    input logic clk0,
    input logic csb0,
    input logic clk1,
    input logic csb1
);
    int index = -1;

    initial index = sram_activity::attach($sformatf("%m"));

    always @(posedge clk0) begin
        if (csb0 === 1'b0 && index >= 0) sram_activity::writes[index]++;
    end

    always @(posedge clk1) begin
        if (csb1 === 1'b0 && index >= 0) sram_activity::reads[index]++;
    end
endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_port_monitor port_monitor (
    .clk0(clk0),
    .csb0(csb0),
    .clk1(clk1),
    .csb1(csb1)
);

