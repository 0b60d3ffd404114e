// Top with an unreset interrupt register

module flycatcher_dpd_unreset_irq (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        seq_valid,
    input  logic [5:0]  seq_profile,
    input  logic [47:0] seq_data,
    output logic        dac_valid,
    output logic [55:0] dac_data,
    input  logic        rx_clk0,
    input  logic        rx_clk1,
    input  logic        rx_clk2,
    input  logic        rx_clk3,
    input  logic        rx_rst_n0,
    input  logic        rx_rst_n1,
    input  logic        rx_rst_n2,
    input  logic        rx_rst_n3,
    input  logic [31:0] rx_data0,
    input  logic [31:0] rx_data1,
    input  logic [31:0] rx_data2,
    input  logic [31:0] rx_data3,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic irq_level;

    flycatcher_dpd u_dpd (
        .irq (irq_level),
        .*
    );

    // Load the interrupt only with a selected transfer
    // The register has no reset, so irq is unknown until the first access.
    always_ff @(posedge hclk) begin
        if (hsel && htrans[1] && hready) begin
            irq <= irq_level;
        end
    end

endmodule
