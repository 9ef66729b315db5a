module sbst_overlap_buffer #(
    parameter logic [127:0] ROLE = "overlap_lower"
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic [23:0] write_data,
    output logic [7:0]  free_count,
    input  logic [4:0]  offset,
    output logic        window_ready,
    input  logic        read_start,
    input  logic        read_valid,
    input  logic        record_clear,
    output logic [31:0] read_data
);

    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 3;
    /* verilator lint_on UNUSEDPARAM */

    // sample indices count from the record start, modulo 1024
    logic [9:0]  pushed_count;
    logic [9:0]  free_limit;
    logic [9:0]  hop_base;
    logic        record_first;
    logic [9:0]  pushed_next;
    logic [9:0]  free_limit_next;
    logic [7:0]  occupancy_next;
    logic [9:0]  window_end;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]  ready_margin;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        clear_now;

    logic        even_valid;
    logic [8:0]  even_word;
    logic [23:0] even_data;
    logic        word_valid;
    logic [8:0]  word_index;
    logic [47:0] word_data;

    logic        read_active;
    logic [5:0]  read_position;
    logic [9:0]  read_index;
    logic [4:0]  zero_reads;
    logic [5:0]  free_reads;
    logic        read_negative;
    logic        read_frees;
    logic        word_hit;
    logic        even_hit;
    logic        memory_read;
    logic [23:0] bypass_sample;

    logic        stage_zero_read;
    logic        stage_bypass;
    logic        stage_half;
    logic [23:0] stage_bypass_sample;
    logic [47:0] memory_data;
    logic [23:0] sample;

    assign clear_now = record_clear & advance;

    // write side
    // a word goes to the memory only once both of its samples are in, so no write ever
    // meets a read of the same word; the newest even sample is read from its register
    always_ff @(posedge clk) begin
        if (write_valid & ~pushed_count[0]) begin
            even_data <= write_data;
            even_word <= pushed_count[9:1];
        end
        if (write_valid & pushed_count[0]) begin
            word_data <= {write_data, even_data};
            word_index <= pushed_count[9:1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear_now) begin
            even_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (write_valid) begin
                even_valid <= ~pushed_count[0];
            end
            if (write_valid & pushed_count[0]) begin
                word_valid <= 1'b1;
            end else if (advance) begin
                word_valid <= 1'b0;
            end
        end
    end

    // occupancy and retention
    assign pushed_next = clear_now ? 10'd0 : pushed_count + {9'd0, write_valid};
    assign free_limit_next = clear_now ? 10'd0 : (read_frees ? read_index + 10'd1 : free_limit);
    assign occupancy_next = pushed_next[7:0] - free_limit_next[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pushed_count <= 10'd0;
            free_limit <= 10'd0;
            free_count <= 8'd128;
        end else begin
            pushed_count <= pushed_next;
            free_limit <= free_limit_next;
            free_count <= 8'd128 - occupancy_next;
        end
    end

    // window of the next pair, with the offset staged for it
    assign window_end = hop_base - {5'd0, offset} + 10'd64;
    assign ready_margin = pushed_count - window_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_ready <= 1'b0;
        end else begin
            window_ready <= ~ready_margin[9];
        end
    end

    // read sequencing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hop_base <= 10'd0;
            record_first <= 1'b1;
            read_active <= 1'b0;
        end else if (advance) begin
            if (record_clear) begin
                hop_base <= 10'd0;
                record_first <= 1'b1;
            end else if (read_start & read_valid) begin
                hop_base <= hop_base + 10'd32;
                record_first <= 1'b0;
            end
            if (read_start) begin
                read_active <= read_valid;
            end else if (read_position == 6'd63) begin
                read_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            if (read_start) begin
                read_position <= 6'd0;
                read_index <= hop_base - {5'd0, offset};
                zero_reads <= record_first ? offset : 5'd0;
                free_reads <= {1'b0, offset} + 6'd1;
            end else begin
                read_position <= read_position + 6'd1;
                read_index <= read_index + 10'd1;
                if (read_negative) begin
                    zero_reads <= zero_reads - 5'd1;
                end
                if (free_reads != 6'd0) begin
                    free_reads <= free_reads - 6'd1;
                end
            end
        end
    end

    // samples up to the hop base are freed as they are read; index < 0 reads as zero
    assign read_negative = zero_reads != 5'd0;
    assign read_frees = advance & read_active & ~read_negative & (free_reads != 6'd0);
    assign word_hit = word_valid & (word_index == read_index[9:1]);
    assign even_hit = even_valid & (even_word == read_index[9:1]);
    assign memory_read = read_active & ~read_negative & ~word_hit & ~even_hit;
    assign bypass_sample = word_hit ? (read_index[0] ? word_data[47:24] : word_data[23:0]) : even_data;

    sbst_sram_1r1w #(
        .ROLE(ROLE),
        .USED_BITS(48)
    ) u_memory (
        .clk(clk),
        .advance(advance),
        .scan_en(scan_en),
        .read_enable(memory_read),
        .read_address(read_index[6:1]),
        .read_data(memory_data),
        .write_enable(word_valid),
        .write_address(word_index[5:0]),
        .write_data(word_data),
        .write_mask({48{1'b1}})
    );

    // read data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_zero_read <= 1'b1;
        end else if (advance) begin
            stage_zero_read <= ~read_active | read_negative;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_bypass_sample <= bypass_sample;
            stage_bypass <= word_hit | even_hit;
            stage_half <= read_index[0];
        end
    end

    assign sample = stage_bypass ? stage_bypass_sample : (stage_half ? memory_data[47:24] : memory_data[23:0]);

    // Outside its own window the register holds zero, so the two buffers can be ORed. It holds
    // the two 12-bit samples only; the sign copy and the three zero bits of each 16-bit lane are
    // wiring.
    logic [23:0] read_sample;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_sample <= 24'd0;
        end else if (advance) begin
            read_sample <= stage_zero_read ? 24'd0 : sample;
        end
    end

    assign read_data = {read_sample[23], read_sample[23:12], 3'd0, read_sample[11], read_sample[11:0], 3'd0};

endmodule
