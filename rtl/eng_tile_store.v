// Tile store

module eng_tile_store (
    input  wire         clk,
    input  wire [3:0]   set_owner,

    input  wire [7:0]   fill_ce,
    input  wire [7:0]   fill_we,
    input  wire [63:0]  fill_addr,
    input  wire [511:0] fill_wdata,
    output wire [511:0] fill_rdata,

    input  wire [7:0]   drain_ce,
    input  wire [7:0]   drain_we,
    input  wire [63:0]  drain_addr,
    input  wire [511:0] drain_wdata,
    output wire [511:0] drain_rdata,

    input  wire [7:0]   clear_ce,
    input  wire [7:0]   clear_we,
    input  wire [63:0]  clear_addr,
    input  wire [511:0] clear_wdata
);

    wire [511:0] set_rdata [0:1];

    genvar set;
    genvar bank;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            wire own_fill  = set_owner[2*set +: 2] == 2'd0;
            wire own_drain = set_owner[2*set +: 2] == 2'd1;
            wire own_clear = set_owner[2*set +: 2] == 2'd2;

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
                wire        ce;
                wire        we;
                wire [7:0]  addr;
                wire [63:0] wdata;

                // Select the owner of the set
                assign ce    = (own_fill & fill_ce[bank]) | (own_drain & drain_ce[bank]) | (own_clear & clear_ce[bank]);
                assign we    = (own_fill & fill_we[bank]) | (own_drain & drain_we[bank]) | (own_clear & clear_we[bank]);
                assign addr  = ({8{own_fill}} & fill_addr[8*bank +: 8]) |
                               ({8{own_drain}} & drain_addr[8*bank +: 8]) |
                               ({8{own_clear}} & clear_addr[8*bank +: 8]);
                assign wdata = ({64{own_fill}} & fill_wdata[64*bank +: 64]) |
                               ({64{own_drain}} & drain_wdata[64*bank +: 64]) |
                               ({64{own_clear}} & clear_wdata[64*bank +: 64]);

                mem_sp_256x64 u_bank (
                    .clk   (clk),
                    .ce    (ce),
                    .we    (we),
                    .addr  (addr),
                    .wdata (wdata),
                    .rdata (set_rdata[set][64*bank +: 64])
                );
            end
        end
    endgenerate

    // Return the read data of the set that each side owns
    assign fill_rdata  = (set_owner[3:2] == 2'd0) ? set_rdata[1] : set_rdata[0];
    assign drain_rdata = (set_owner[3:2] == 2'd1) ? set_rdata[1] : set_rdata[0];

endmodule
