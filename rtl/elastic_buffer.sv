// Elastic buffer wrapper

module elastic_buffer (
    input  logic        wclk,
    input  logic        we,
    input  logic [4:0]  waddr,
    input  logic [31:0] wdata,
    input  logic        rclk,
    input  logic        re,
    input  logic [4:0]  raddr,
    output logic [31:0] rdata
);

    logic [45:0] read_word;
    logic [13:0] unused_upper;

    // Write the lane word, upper bits zero
    fakeregfile_32x46 memory (
        .wclk      (wclk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  ({14'd0, wdata}),
        .wmask_in  ({46{1'b1}}),
        .rclk      (rclk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (read_word)
    );

    assign rdata        = read_word[31:0];
    assign unused_upper = read_word[45:32];

endmodule
