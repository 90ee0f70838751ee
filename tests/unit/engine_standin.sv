// Engine stand-in for the top smoke test

`timescale 1ns/1ps

package smoke_pkg;
    // Beats each engine received, with the last flag in bit 64
    logic [64:0] received [6][$];
    // Tiles each engine has answered
    int answered [6];
    // Credit faults seen by the stand-ins
    int credit_faults;
    // Cycles between freed entries: 0 for a random pace, below 0 for none
    int credit_gap [6];
endpackage

module dpe_engine #(
    parameter LANES = 2
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        dist_valid,
    input  wire [63:0] dist_data,
    input  wire        dist_last,
    output reg         dist_credit,
    output reg         coll_valid,
    output reg  [63:0] coll_data,
    output reg         coll_last,
    input  wire        coll_credit,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    import smoke_pkg::*;

    int index;
    int held;
    int credits;
    int results [$];
    int beat;
    int cycle;
    bit free_one;
    logic first_beat;
    logic was_reset = 1'b0;
    logic [15:0] tile;

    assign scan_out = scan_in;

    // Find the engine number from the instance name
    initial begin
        string name;
        name = $sformatf("%m");
        index = 0;
        for (int c = 0; c + 8 < name.len(); c++) begin
            if (name.substr(c, c + 7) == "u_engine") index = name[c + 8] - "0";
        end
    end

    // Take beats, free them at the pace asked for, return credits
    always @(posedge core_clk) begin
        cycle++;
        if (credit_gap[index] == 0) begin
            free_one = ($urandom % 4) != 0;
        end else begin
            free_one = credit_gap[index] > 0 && (cycle % credit_gap[index]) == 0;
        end
        dist_credit <= 1'b0;
        if (!core_rst_n) begin
            held       <= 0;
            first_beat <= 1'b1;
            was_reset  <= 1'b1;
            results.delete();
        end else if (was_reset) begin
            if (dist_valid) begin
                received[index].push_back({dist_last, dist_data});
                if (first_beat) begin
                    tile = dist_data[15:0];
                end
                first_beat <= dist_last;
                if (dist_last) begin
                    results.push_back(int'(tile));
                end
            end
            if (held + (dist_valid ? 1 : 0) > 8) begin
                credit_faults++;
            end
            if (held + (dist_valid ? 1 : 0) > 0 && free_one) begin
                dist_credit <= 1'b1;
                held <= held + (dist_valid ? 1 : 0) - 1;
            end else begin
                held <= held + (dist_valid ? 1 : 0);
            end
        end
    end

    // Answer each tile with a result packet: the tile number, then 841 beats
    // whose depths are (7 tile + pixel) modulo 65536
    always @(posedge core_clk) begin
        coll_valid <= 1'b0;
        coll_last  <= 1'b0;
        if (!core_rst_n) begin
            credits <= 8;
            beat    <= 0;
        end else begin
            automatic int spend = 0;
            if (results.size() != 0 && credits > 0 && ($urandom % 3) != 0) begin
                automatic int t = results[0];
                spend = 1;
                coll_valid <= 1'b1;
                if (beat == 0) begin
                    coll_data <= 64'(t);
                end else begin
                    for (int p = 0; p < 4; p++) begin
                        coll_data[16*p +: 16] <= 16'(7 * t + 4 * (beat - 1) + p);
                    end
                end
                if (beat == 841) begin
                    coll_last <= 1'b1;
                    beat <= 0;
                    void'(results.pop_front());
                    answered[index]++;
                end else begin
                    beat <= beat + 1;
                end
            end
            credits <= credits - spend + (coll_credit ? 1 : 0);
        end
    end

endmodule
