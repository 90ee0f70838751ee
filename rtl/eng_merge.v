// Sample merge

module eng_merge (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sample_write_enable,
    input  wire [5:0]  sample_write_addr,
    input  wire [27:0] sample_write_data,

    input  wire        start,
    input  wire [6:0]  count,
    input  wire [15:0] confidence,

    output reg         merge_valid,
    output wire [5:0]  merge_x,
    output wire [5:0]  merge_y,
    output wire [15:0] merge_depth,
    output reg  [15:0] merge_confidence,
    input  wire        merge_ready,

    output reg         done
);

    localparam BUFFER_DEPTH = 4;

    // Register the sample writes
    reg        write_enable_q;
    reg [5:0]  write_addr_q;
    reg [27:0] write_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_enable_q <= 1'b0;
        end else begin
            write_enable_q <= sample_write_enable;
        end
    end

    always @(posedge clk) begin
        write_addr_q <= sample_write_addr;
        write_data_q <= sample_write_data;
    end

    // Sample memory
    reg         read_enable_q;
    reg  [5:0]  read_addr_q;
    reg         read_landing_q;
    wire [27:0] sample_rdata;

    mem_sp_64x28 u_samples (
        .clk   (clk),
        .ce    (write_enable_q | read_enable_q),
        .we    (write_enable_q),
        .addr  (write_enable_q ? write_addr_q : read_addr_q),
        .wdata (write_data_q),
        .rdata (sample_rdata)
    );

    // Sample buffer toward the splat
    reg [27:0] buffer [0:BUFFER_DEPTH-1];
    reg [1:0]  buffer_write_ptr;
    reg [1:0]  buffer_read_ptr;
    reg [2:0]  buffer_count;

    wire handover = merge_valid & merge_ready;
    wire [2:0] buffer_count_next = buffer_count + {2'd0, read_landing_q} - {2'd0, handover};

    always @(posedge clk) begin
        if (read_landing_q) begin
            buffer[buffer_write_ptr] <= sample_rdata;
        end
    end

    assign merge_x     = buffer[buffer_read_ptr][5:0];
    assign merge_y     = buffer[buffer_read_ptr][11:6];
    assign merge_depth = buffer[buffer_read_ptr][27:12];

    // Sequence the reads
    reg        active;
    reg [6:0]  total;
    reg [6:0]  issued;
    reg [6:0]  handed;

    wire [2:0] occupancy = buffer_count + {2'd0, read_enable_q} + {2'd0, read_landing_q};

    // Hold a read while a sample write is coming, because the write takes the port next cycle.
    wire       issue = active & (issued != total) & ~sample_write_enable & (occupancy < BUFFER_DEPTH);
    wire       last_handover = handover & (handed == total - 7'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            active           <= 1'b0;
            issued           <= 7'd0;
            handed           <= 7'd0;
            read_enable_q    <= 1'b0;
            read_landing_q   <= 1'b0;
            buffer_write_ptr <= 2'd0;
            buffer_read_ptr  <= 2'd0;
            buffer_count     <= 3'd0;
            merge_valid      <= 1'b0;
            done             <= 1'b0;
        end else begin
            if (start) begin
                active <= count != 7'd0;
                issued <= 7'd0;
                handed <= 7'd0;
            end else begin
                if (issue) begin
                    issued <= issued + 7'd1;
                end
                if (handover) begin
                    handed <= handed + 7'd1;
                end
                if (last_handover) begin
                    active <= 1'b0;
                end
            end
            read_enable_q  <= issue;
            read_landing_q <= read_enable_q;
            if (read_landing_q) begin
                buffer_write_ptr <= buffer_write_ptr + 2'd1;
            end
            if (handover) begin
                buffer_read_ptr <= buffer_read_ptr + 2'd1;
            end
            buffer_count <= buffer_count_next;
            merge_valid  <= buffer_count_next != 3'd0;
            done         <= (start & (count == 7'd0)) | (~start & last_handover);
        end
    end

    always @(posedge clk) begin
        if (start) begin
            total            <= count;
            merge_confidence <= confidence;
        end
        if (issue) begin
            read_addr_q <= issued[5:0];
        end
    end

endmodule
