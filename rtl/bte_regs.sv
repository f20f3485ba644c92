// AXI4-Lite register slave on ctrl_clk, with the control registers, the generation number and the
// handshake that carries table, counter and ACTIVITY accesses into the core domain. We serve one
// access at a time. Local registers answer from the control domain, and every other access flips a
// request toggle that the core half answers by flipping a response toggle with 32 bits of data. The
// control side sees the core reset through two more ctrl_clk flops (core_up), and both halves of the
// handshake clear on that view or on a control reset, so an access that the core reset meets before
// its response completes with SLVERR.
module bte_regs (
    // control domain
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_rst_ctrl_n,

    // core domain
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ctrl_rst_core_n,
    input  logic         ctrl_phase,

    // AXI4-Lite slave
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [15:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    // control of the core
    output logic         enable,
    output logic [15:0]  queue_enable,
    output logic [2:0]   generation,

    // translation table
    output logic         table_req,
    output logic         table_write,
    output logic [8:0]   table_index,
    output logic [63:0]  table_wdata,
    input  logic         table_done,
    input  logic [63:0]  table_rdata,

    // counters and activity
    input  logic [31:0]  count_stale,
    input  logic [31:0]  count_stray,
    input  logic [31:0]  count_read_errors,
    input  logic [31:0]  count_xlate_faults,
    input  logic [31:0]  count_overcount,
    input  logic [31:0]  count_completions,
    input  logic [7:0]   in_flight_count,
    input  logic         idle
);

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [1:0]  RESP_DECERR = 2'b11;
    localparam logic [31:0] ID_VALUE    = 32'h4254_4501;

    typedef enum logic [2:0] {
        IDLE,
        READ,
        CORE,
        WRITE_RESPONSE,
        READ_RESPONSE
    } state_t;

    typedef struct packed {
        logic id;
        logic control;
        logic status;
        logic queue_enable;
        logic activity;
        logic counter;
        logic table_entry;
    } decode_t;

    // word address decode
    function automatic decode_t decode(input logic [15:0] addr);
        decode_t result;
        logic    first_page;
        first_page          = addr[15:6] == 10'd0 && addr[1:0] == 2'd0;
        result.id           = first_page && addr[5:2] == 4'h0;
        result.control      = first_page && addr[5:2] == 4'h1;
        result.status       = first_page && addr[5:2] == 4'h2;
        result.queue_enable = first_page && addr[5:2] == 4'h3;
        result.activity     = first_page && addr[5:2] == 4'h4;
        result.counter      = first_page && addr[5:2] >= 4'h8 && addr[5:2] <= 4'hD;
        result.table_entry  = addr[15:12] == 4'h1 && addr[1:0] == 2'd0;
        return result;
    endfunction

    // reset views
    // core_rst_ctrl_n falls asynchronously, so it only clears flops here. Every decision on ctrl_clk
    // takes core_up, its copy through two flops, so that all flops see the same edge.
    logic nic_reset;
    logic core_up_first;
    logic core_up;
    logic handshake_rst_n;
    logic core_handshake_rst_n;
    logic response_rst_n;
    logic core_serving;
    logic [1:0] control_edges;
    logic control_valid;

    always_ff @(posedge clk) begin
        core_up_first <= core_rst_ctrl_n;
        core_up <= core_up_first;
    end

    assign nic_reset            = !rst_n && !core_rst_ctrl_n;
    assign handshake_rst_n      = rst_n && core_up;
    assign core_handshake_rst_n = core_rst_n && ctrl_rst_core_n;
    assign response_rst_n       = ctrl_rst_core_n && core_up && control_valid;

    // A reset of both domains stops ctrl_clk, so the control flops, core_up among them, keep stale or
    // unknown values until the clock returns, and the core leaves that reset first. The core sees
    // their reset values until two ctrl_clk edges have passed, counted on core_clk from ctrl_phase,
    // so that no signal reaching core flops falls asynchronously.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n && !ctrl_rst_core_n) begin
            control_edges <= '0;
        end else if (ctrl_phase && !control_valid) begin
            control_edges <= control_edges + 2'd1;
        end
    end

    assign control_valid = control_edges[1];

    state_t        state;
    logic          aw_held;
    logic          w_held;
    logic [15:0]   write_addr;
    logic [31:0]   write_data;
    logic          write_full;
    logic [15:0]   read_addr;
    logic [31:0]   staging;
    logic          control_enable;
    logic [15:0]   queue_enable_reg;
    logic [2:0]    generation_reg;
    logic          core_running;
    logic          request_toggle;
    logic          request_level;
    logic          request_table;
    logic          request_write;
    logic [11:2]   request_addr;
    logic [31:0]   read_data;
    logic [1:0]    response;
    logic          response_toggle;
    logic          table_busy;
    logic [31:0]   response_data;

    // write decode
    decode_t    write_decode;
    logic       write_start;
    logic       write_refused;
    logic       write_request;
    logic       write_ok;
    logic [1:0] write_response;

    assign write_decode = decode(write_addr);
    assign write_start  = state == IDLE && aw_held && w_held;

    assign write_refused = !write_full || write_decode.id || write_decode.status || write_decode.activity
                           || write_decode.counter || (write_decode.table_entry && !core_up);

    assign write_response = write_decode == '0 ? RESP_DECERR
                          : write_refused      ? RESP_SLVERR
                          : RESP_OKAY;

    assign write_ok      = write_response == RESP_OKAY;
    assign write_request = write_ok && write_decode.table_entry && write_addr[2];

    // read decode
    decode_t     read_decode;
    logic        read_core;
    logic        read_request;
    logic [1:0]  read_response;
    logic [31:0] read_local_data;

    assign read_decode = decode(read_addr);
    assign read_core   = read_decode.activity || read_decode.counter || read_decode.table_entry;

    assign read_response = read_decode == '0             ? RESP_DECERR
                         : read_core && !core_up         ? RESP_SLVERR
                         : RESP_OKAY;

    assign read_request = read_core && core_up;

    assign read_local_data = ({32{read_decode.id}} & ID_VALUE)
                           | {31'd0, read_decode.control && control_enable}
                           | ({32{read_decode.status}} & {28'd0, generation_reg, core_up})
                           | ({32{read_decode.queue_enable}} & {16'd0, queue_enable_reg});

    // access sequence
    logic request_start;
    logic request_done;
    logic core_finish;

    assign request_start = (write_start && write_request) || (state == READ && read_request);
    assign request_done  = response_toggle == request_toggle;
    assign core_finish   = state == CORE && request_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            aw_held <= 1'b0;
            w_held  <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                aw_held <= 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                w_held <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (write_start && write_request) begin
                        state <= CORE;
                    end else if (write_start) begin
                        state <= WRITE_RESPONSE;
                    end else if (s_axil_arvalid && s_axil_arready) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (read_request) begin
                        state <= CORE;
                    end else begin
                        state <= READ_RESPONSE;
                    end
                end
                CORE: begin
                    if (core_finish && request_write) begin
                        state <= WRITE_RESPONSE;
                    end else if (core_finish) begin
                        state <= READ_RESPONSE;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axil_bready) begin
                        state   <= IDLE;
                        aw_held <= 1'b0;
                        w_held  <= 1'b0;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axil_rready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // address and data holding
    always_ff @(posedge clk) begin
        if (s_axil_awvalid && s_axil_awready) begin
            write_addr <= s_axil_awaddr;
        end
        if (s_axil_wvalid && s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_full <= s_axil_wstrb == 4'b1111;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            read_addr <= s_axil_araddr;
        end
    end

    // control registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control_enable   <= 1'b0;
            queue_enable_reg <= '0;
        end else if (write_start && write_ok) begin
            if (write_decode.control) begin
                control_enable <= write_data[0];
            end
            if (write_decode.queue_enable) begin
                queue_enable_reg <= write_data[15:0];
            end
        end
    end

    // low word of a table entry
    always_ff @(posedge clk) begin
        if (write_start && write_ok && write_decode.table_entry && !write_addr[2]) begin
            staging <= write_data;
        end
    end

    // Neither reset alone clears the generation. Each falling edge of core_up advances it, and
    // only a reset of both domains together clears it. core_running clears in a control reset, so
    // that no edge is seen while core_up is still unknown after a reset of both.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= core_up;
        end
        if (nic_reset) begin
            generation_reg <= '0;
        end else if (core_running && !core_up) begin
            generation_reg <= generation_reg + 3'd1;
        end
    end

    // request half of the handshake
    always_ff @(posedge clk) begin
        if (!handshake_rst_n) begin
            request_toggle <= 1'b0;
        end else if (request_start) begin
            request_toggle <= !request_toggle;
        end
    end

    always_ff @(posedge clk) begin
        if (request_start) begin
            request_write <= write_start;
            request_table <= write_start || read_decode.table_entry;
            request_addr  <= write_start ? write_addr[11:2] : read_addr[11:2];
        end
    end

    // responses
    always_ff @(posedge clk) begin
        if (write_start) begin
            response <= write_response;
        end
        if (state == READ) begin
            response  <= read_response;
            read_data <= read_local_data;
        end
        if (core_finish) begin
            response  <= core_up ? RESP_OKAY : RESP_SLVERR;
            read_data <= core_up ? response_data : '0;
        end
    end

    // AXI4-Lite outputs
    assign s_axil_awready = rst_n && !aw_held;
    assign s_axil_wready  = rst_n && !w_held;
    assign s_axil_arready = rst_n && state == IDLE && !(aw_held && w_held);
    assign s_axil_bvalid  = rst_n && state == WRITE_RESPONSE;
    assign s_axil_rvalid  = rst_n && state == READ_RESPONSE;
    assign s_axil_bresp   = response;
    assign s_axil_rresp   = response;
    assign s_axil_rdata   = read_data;

    // seen by the core
    assign enable        = control_enable && control_valid;
    assign queue_enable  = control_valid ? queue_enable_reg : '0;
    assign generation    = control_valid ? generation_reg : '0;
    assign request_level = request_toggle && control_valid;

    assign table_write = request_write;
    assign table_index = request_addr[11:3];
    assign table_wdata = {write_data, staging};

    // response half of the handshake, on core_clk
    logic        new_request;
    logic [3:0]  counter_select;
    logic [31:0] counter_value;

    assign new_request = request_level != response_toggle && !table_busy && core_serving && core_up;

    assign counter_select = request_addr[5:2];

    always_comb begin
        case (counter_select)
            4'h4:    counter_value = {15'd0, idle, 8'd0, in_flight_count};
            4'h8:    counter_value = count_stale;
            4'h9:    counter_value = count_stray;
            4'hA:    counter_value = count_read_errors;
            4'hB:    counter_value = count_xlate_faults;
            4'hC:    counter_value = count_overcount;
            default: counter_value = count_completions;
        endcase
    end

    // The core reset stops the core half at once but leaves the response toggle alone. Both toggles
    // clear together once core_up falls, so the control side never mistakes a reset for a response.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_serving <= 1'b0;
        end else begin
            core_serving <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_handshake_rst_n) begin
            table_busy <= 1'b0;
            table_req  <= 1'b0;
        end else begin
            table_req <= new_request && request_table;
            if (new_request && request_table) begin
                table_busy <= 1'b1;
            end else if (table_done) begin
                table_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!response_rst_n) begin
            response_toggle <= 1'b0;
        end else if ((new_request && !request_table) || (table_busy && table_done)) begin
            response_toggle <= !response_toggle;
        end
    end

    always_ff @(posedge core_clk) begin
        if (new_request && !request_table) begin
            response_data <= counter_value;
        end else if (table_busy && table_done) begin
            response_data <= request_addr[2] ? table_rdata[63:32] : table_rdata[31:0];
        end
    end

endmodule
