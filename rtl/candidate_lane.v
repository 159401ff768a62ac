// Sliding-window lane for the four candidates at phi 4*LANE to 4*LANE+3 of every candidate eta.
module candidate_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         column_valid,
    input  wire [188:0] column_towers,      // tower i is phi 4*LANE-2+i

    input  wire         group_start,        // load the window for group_eta
    input  wire [5:0]   group_eta,

    input  wire [31:0]  link_status,
    input  wire [83:0]  threshold,          // T_i at bits 12i-1 to 12i-12
    input  wire [29:0]  ring_fraction,
    input  wire [29:0]  had_fraction,

    output wire [239:0] roi_history,        // own ROI columns, phi 4*LANE+2 to 4*LANE+5
    input  wire [239:0] neighbour_history,  // the same from lane LANE-1, phi 4*LANE-2 to 4*LANE+1
    input  wire         row_closed,         // lane 0 only

    output reg          object_valid,
    output reg  [31:0]  object_word         // zero when the position gives no object
);
    localparam RING_ELECTION = (LANE == 0);
    localparam [2:0] LANE_GROUP = LANE;

    // CONFIGURATION COPY
    // Every lane keeps its own copy next to its comparators and multipliers,
    // and keep stops synthesis from merging the eight copies into one.
    reg [83:0] threshold_q = 84'd0;
    reg [29:0] ring_fraction_q = 30'd0;
    reg [29:0] had_fraction_q = 30'd0;

    (* keep *) always @(posedge clk) begin
        threshold_q <= threshold;
        ring_fraction_q <= ring_fraction;
        had_fraction_q <= had_fraction;
    end

    // INPUT REGISTER
    reg         column_valid_q = 1'b0;
    reg [188:0] towers_q = 189'd0;

    // The valid flags are kept per lane, because the eight lanes compute them
    // alike and one merged copy would drive every history enable of the array.
    (* keep *) always @(posedge clk)
        column_valid_q <= reset ? 1'b0 : column_valid;

    always @(posedge clk)
        towers_q <= column_towers;

    // TOWER PAIRS IN PHI
    reg        pair_valid = 1'b0;
    reg [43:0] em_pair = 44'd0;             // towers i+4 and i+5, i = 0 to 3
    reg [43:0] had_pair = 44'd0;            // towers i+2 and i+3, i = 0 to 3
    reg [3:0]  sat_pair = 4'd0;

    (* keep *) always @(posedge clk)
        pair_valid <= reset ? 1'b0 : column_valid_q;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : em_pairs
            always @(posedge clk)
                em_pair[11*i +: 11] <= towers_q[21*(i+4) +: 10] + towers_q[21*(i+5) +: 10];
        end
        for (i = 0; i < 4; i = i + 1) begin : had_pairs
            always @(posedge clk) begin
                had_pair[11*i +: 11] <= towers_q[21*(i+2)+10 +: 10] + towers_q[21*(i+3)+10 +: 10];
                sat_pair[i] <= towers_q[21*(i+2)+20] | towers_q[21*(i+3)+20];
            end
        end
    endgenerate

    // ROI HISTORY
    // Five ROI columns, oldest first. The ROI built from column c lies at
    // eta c-1. Each lane sums and keeps only the four ROIs at phi 4*LANE+2
    // to 4*LANE+5 and takes the four below them from lane LANE-1.
    reg [43:0]  em_pair_last = 44'd0;
    reg [43:0]  had_pair_last = 44'd0;
    reg [3:0]   sat_pair_last = 4'd0;
    reg [239:0] own_history = 240'd0;
    reg [11:0]  sat_history = 12'd0;
    wire [47:0] roi_new;
    wire [47:0] had_new;

    assign roi_history = own_history;

    generate
        for (i = 0; i < 4; i = i + 1) begin : roi_sums
            assign roi_new[12*i +: 12] = em_pair_last[11*i +: 11] + em_pair[11*i +: 11];
        end
        for (i = 0; i < 4; i = i + 1) begin : had_sums
            assign had_new[12*i +: 12] = had_pair_last[11*i +: 11] + had_pair[11*i +: 11];
        end
    endgenerate

    // No column follows the last candidate eta, so its load shifts the
    // history by itself. Every other load meets a column.
    wire history_shift = pair_valid || group_start;

    always @(posedge clk) begin
        if (pair_valid) begin
            em_pair_last <= em_pair;
            had_pair_last <= had_pair;
            sat_pair_last <= sat_pair;
            sat_history <= {sat_pair_last | sat_pair, sat_history[11:4]};
        end
        if (history_shift)
            own_history <= {roi_new, own_history[239:48]};
    end

    // HADRONIC ROIS
    // Only the centre four hadronic ROIs are kept, four columns deep. A
    // candidate's column is the oldest one, which the next column pushes
    // out. They are held in flip-flops rather than distributed RAM, because
    // every RAM word must carry a code and the shift needs no read
    // multiplexer.
    reg  [191:0] had_history = 192'd0;
    wire [47:0]  had_column = had_history[47:0];    // phi 4*LANE+i at bits 12i+11 to 12i

    always @(posedge clk)
        if (history_shift)
            had_history <= {had_new, had_history[191:48]};

    // CANDIDATE WINDOW
    // The 5x5 ROIs around candidate j, ROI phi 4*LANE-2+p+j at position p,
    // so the candidate always sits at row 2, position 2. The window is
    // loaded from the history once per eta and then shifted down one phi
    // per candidate, taking the next ROI of each row from the own history.
    // That history takes the next column in the load cycle, so row r is
    // then read from column r-1, and row 0 from a copy of the three ROIs
    // it needs from the column that leaves.
    reg [299:0] window = 300'd0;
    reg [35:0]  oldest_tail = 36'd0;        // phi 4*LANE+3 to 4*LANE+5 of the column before
    reg [3:0]   sat_window = 4'd0;
    reg         valid_w = 1'b0;
    reg [5:0]   eta_w = 6'd0;
    reg [1:0]   index_w = 2'd0;
    reg [4:0]   edge_row_w = 5'd0;          // window row r lies at eta 2, 3, 35 or 36

    wire [59:0] next_column;                // phi 4*LANE+3+index_w of each row
    generate
        for (i = 0; i < 5; i = i + 1) begin : window_rows
            wire [35:0] row_tail;

            if (i == 0) begin : oldest
                assign row_tail = oldest_tail;
            end else begin : kept
                assign row_tail = own_history[48*(i-1) + 12 +: 36];
            end

            assign next_column[12*i +: 12] = index_w == 2'd0 ? row_tail[11:0] :
                                             index_w == 2'd1 ? row_tail[23:12] : row_tail[35:24];

            always @(posedge clk)
                if (group_start)
                    window[60*i +: 60] <= {own_history[48*i +: 12], neighbour_history[48*i +: 48]};
                else
                    window[60*i +: 60] <= {next_column[12*i +: 12], window[60*i + 12 +: 48]};
        end
    endgenerate

    always @(posedge clk) begin
        if (group_start) begin
            oldest_tail <= own_history[12 +: 36];
            sat_window <= sat_history[3:0];
        end else begin
            sat_window <= {sat_window[3], sat_window[3:1]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            valid_w <= 1'b0;
        end else if (group_start) begin
            valid_w <= 1'b1;
            eta_w <= group_eta;
            index_w <= 2'd0;
            edge_row_w <= {group_eta >= 6'd33, group_eta >= 6'd34, 1'b0, group_eta <= 6'd4, group_eta <= 6'd5};
        end else begin
            valid_w <= valid_w && index_w != 2'd3;
            index_w <= index_w + 2'd1;
        end
    end

    wire [11:0] centre = window[60*2 + 12*2 +: 12];

    // NEIGHBOUR COMPARISONS
    // Bit 5r+c is the ROI at deta = r-2, dphi = c-2. A strict comparison is
    // needed where dphi < 0, or dphi = 0 and deta < 0, except in the rows at
    // the eta edges. Appending the edge flag to the centre and a 1 to the
    // neighbour gives > or >= from one carry chain. Every comparison is
    // written as a >= b, because Yosys adds LUTs after the chain for a > b
    // and a <= b. Lane 0 also keeps >= behind the candidate for the ring
    // election.
    wire [24:0] passes;
    wire [24:0] ring_passes;

    genvar r, c;
    generate
        for (r = 0; r < 5; r = r + 1) begin : rows
            for (c = 0; c < 5; c = c + 1) begin : columns
                if (r == 2 && c == 2) begin : self
                    assign passes[12] = 1'b1;
                    assign ring_passes[12] = 1'b1;
                end else if (c < 2 || (c == 2 && r < 2)) begin : strict
                    wire [11:0] neighbour = window[60*r + 12*c +: 12];

                    assign passes[5*r+c] = {centre, edge_row_w[r]} >= {neighbour, 1'b1};
                    if (RING_ELECTION && c < 2) begin : relaxed
                        assign ring_passes[5*r+c] = centre >= neighbour;
                    end else begin : kept
                        assign ring_passes[5*r+c] = passes[5*r+c];
                    end
                end else begin : loose
                    wire [11:0] neighbour = window[60*r + 12*c +: 12];

                    assign passes[5*r+c] = centre >= neighbour;
                    assign ring_passes[5*r+c] = passes[5*r+c];
                end
            end
        end
    endgenerate

    // STAGE 1
    reg        valid_1 = 1'b0;
    reg [5:0]  eta_1 = 6'd0;
    reg [1:0]  index_1 = 2'd0;
    reg [24:0] passes_1 = 25'd0;
    reg [24:0] ring_passes_1 = 25'd0;
    reg [11:0] energy_1 = 12'd0;
    reg [12:0] corner_low_1 = 13'd0;
    reg [12:0] corner_high_1 = 13'd0;
    reg [11:0] had_1 = 12'd0;
    reg        sat_1 = 1'b0;
    reg [6:0]  passed_1 = 7'd0;
    reg        link_ok_1 = 1'b0;

    wire [7:0] bad_pair_low, bad_pair_high;
    generate
        for (i = 0; i < 8; i = i + 1) begin : bad_groups
            assign bad_pair_low[i] = link_status[i] | link_status[i + 8];
            assign bad_pair_high[i] = link_status[16 + i] | link_status[24 + i];
        end
    endgenerate

    // Phi groups LANE-1, LANE and LANE+1 under the 6x6 towers of candidate j
    wire [2:0] groups_used = index_w == 2'd0 ? 3'b011 :
                             index_w == 2'd1 ? 3'b111 : 3'b110;
    wire [2:0] bad_low = {bad_pair_low[(LANE + 1) % 8], bad_pair_low[LANE], bad_pair_low[(LANE + 7) % 8]};
    wire [2:0] bad_high = {bad_pair_high[(LANE + 1) % 8], bad_pair_high[LANE], bad_pair_high[(LANE + 7) % 8]};
    wire uses_low = eta_w <= 6'd21;
    wire uses_high = eta_w >= 6'd17;

    generate
        for (i = 0; i < 7; i = i + 1) begin : thresholds
            always @(posedge clk)
                passed_1[i] <= !(threshold_q[12*i +: 12] >= centre);
        end
    endgenerate

    always @(posedge clk) begin
        valid_1 <= reset ? 1'b0 : valid_w;
        eta_1 <= eta_w;
        index_1 <= index_w;
        passes_1 <= passes;
        ring_passes_1 <= ring_passes;
        energy_1 <= centre;
        corner_low_1 <= window[60*1 + 12*1 +: 12] + window[60*1 + 12*3 +: 12];
        corner_high_1 <= window[60*3 + 12*1 +: 12] + window[60*3 + 12*3 +: 12];
        had_1 <= had_column[12*index_w +: 12];
        sat_1 <= sat_window[0];
        link_ok_1 <= !((uses_low && (bad_low & groups_used) != 3'b000) ||
                       (uses_high && (bad_high & groups_used) != 3'b000));
    end

    // STAGE 2
    reg        valid_2 = 1'b0;
    reg [5:0]  eta_2 = 6'd0;
    reg [1:0]  index_2 = 2'd0;
    reg        maximum_2 = 1'b0;
    reg        relaxed_2 = 1'b0;
    reg [13:0] block_2 = 14'd0;
    reg [11:0] energy_2 = 12'd0;
    reg [11:0] had_2 = 12'd0;
    reg        sat_2 = 1'b0;
    reg [2:0]  code_2 = 3'd0;
    reg        link_ok_2 = 1'b0;

    always @(posedge clk) begin
        valid_2 <= reset ? 1'b0 : valid_1;
        eta_2 <= eta_1;
        index_2 <= index_1;
        maximum_2 <= &passes_1;
        relaxed_2 <= RING_ELECTION && (&ring_passes_1);
        block_2 <= corner_low_1 + corner_high_1;
        energy_2 <= energy_1;
        had_2 <= had_1;
        sat_2 <= sat_1;
        code_2 <= passed_1[6] ? 3'd7 : passed_1[5] ? 3'd6 : passed_1[4] ? 3'd5 :
                  passed_1[3] ? 3'd4 : passed_1[2] ? 3'd3 : passed_1[1] ? 3'd2 :
                  passed_1[0] ? 3'd1 : 3'd0;
        link_ok_2 <= link_ok_1;
    end

    // ISOLATION LIMITS
    // Six multipliers from stage 1 to stage 2, each with its own operand
    // register in front and its product register behind. Only
    // floor(E f / 64) is kept, because 64 sum <= E f holds exactly when
    // sum <= floor(E f / 64) for whole-numbered sums. The hadronic limits
    // are compared in stage 3 and the ring limits, which wait for the ring
    // sum, in stage 4.
    reg [11:0] multiplicand_1 = 12'd0;
    reg [47:0] ring_limit_2 = 48'd0;
    reg [47:0] had_limit_2 = 48'd0;
    reg [41:0] ring_limit_3 = 42'd0;        // low 14 bits of each ring limit
    reg [2:0]  ring_high_3 = 3'd0;          // ring limit at or above 2^14
    reg [2:0]  had_low_fit_3 = 3'd0;        // low 12 bits of each hadronic limit at or above the sum
    reg [2:0]  had_high_3 = 3'd0;           // hadronic limit at or above 2^12
    reg [2:0]  isolated_4 = 3'd0;

    (* keep *) always @(posedge clk)
        multiplicand_1 <= centre;

    generate
        for (i = 0; i < 3; i = i + 1) begin : multipliers
            wire [21:0] ring_product = multiplicand_1 * ring_fraction_q[10*i +: 10];
            wire [21:0] had_product = multiplicand_1 * had_fraction_q[10*i +: 10];

            always @(posedge clk) begin
                ring_limit_2[16*i +: 16] <= ring_product[21:6];
                had_limit_2[16*i +: 16] <= had_product[21:6];
            end
        end
    endgenerate

    // The high limit bits are ORed a stage ahead, so that each compare chain
    // is only as wide as its sum.
    generate
        for (i = 0; i < 3; i = i + 1) begin : limit_relay
            always @(posedge clk) begin
                ring_limit_3[14*i +: 14] <= ring_limit_2[16*i +: 14];
                ring_high_3[i] <= |ring_limit_2[16*i + 14 +: 2];
            end
        end
    endgenerate

    // STAGE 3
    reg        valid_3 = 1'b0;
    reg [5:0]  eta_3 = 6'd0;
    reg [1:0]  index_3 = 2'd0;
    reg        maximum_3 = 1'b0;
    reg        relaxed_3 = 1'b0;
    reg [13:0] ring_3 = 14'd0;
    reg [11:0] energy_3 = 12'd0;
    reg        sat_3 = 1'b0;
    reg [2:0]  code_3 = 3'd0;
    reg        link_ok_3 = 1'b0;

    always @(posedge clk) begin
        valid_3 <= reset ? 1'b0 : valid_2;
        eta_3 <= eta_2;
        index_3 <= index_2;
        maximum_3 <= maximum_2;
        relaxed_3 <= relaxed_2;
        ring_3 <= block_2 - {2'b00, energy_2};
        energy_3 <= energy_2;
        sat_3 <= sat_2;
        code_3 <= code_2;
        link_ok_3 <= link_ok_2;
    end

    // ISOLATION
    generate
        for (i = 0; i < 3; i = i + 1) begin : isolation
            always @(posedge clk) begin
                had_low_fit_3[i] <= had_limit_2[16*i +: 12] >= had_2;
                had_high_3[i] <= |had_limit_2[16*i + 12 +: 4];
                isolated_4[i] <= (ring_high_3[i] || ring_limit_3[14*i +: 14] >= ring_3) &&
                                 (had_high_3[i] || had_low_fit_3[i]);
            end
        end
    endgenerate

    // STAGE 4
    reg        valid_4 = 1'b0;
    reg [5:0]  eta_4 = 6'd0;
    reg [1:0]  index_4 = 2'd0;
    reg        maximum_4 = 1'b0;
    reg        relaxed_4 = 1'b0;
    reg [11:0] energy_4 = 12'd0;
    reg        sat_4 = 1'b0;
    reg [2:0]  code_4 = 3'd0;
    reg        link_ok_4 = 1'b0;

    always @(posedge clk) begin
        valid_4 <= reset ? 1'b0 : valid_3;
        eta_4 <= eta_3;
        index_4 <= index_3;
        maximum_4 <= maximum_3;
        relaxed_4 <= relaxed_3 && index_3 == 2'd0;
        energy_4 <= energy_3;
        sat_4 <= sat_3;
        code_4 <= code_3;
        link_ok_4 <= link_ok_3;
    end

    // STAGE 5
    reg        valid_5 = 1'b0;
    reg [5:0]  eta_5 = 6'd0;
    reg [1:0]  index_5 = 2'd0;
    reg        maximum_5 = 1'b0;
    reg        relaxed_5 = 1'b0;
    reg [11:0] energy_5 = 12'd0;
    reg        sat_5 = 1'b0;
    reg [2:0]  code_5 = 3'd0;
    reg        link_ok_5 = 1'b0;
    reg [2:0]  isolated_5 = 3'd0;

    always @(posedge clk) begin
        valid_5 <= reset ? 1'b0 : valid_4;
        eta_5 <= eta_4;
        index_5 <= index_4;
        maximum_5 <= maximum_4;
        relaxed_5 <= relaxed_4;
        energy_5 <= energy_4;
        sat_5 <= sat_4;
        code_5 <= code_4;
        link_ok_5 <= link_ok_4;
        isolated_5 <= isolated_4;
    end

    // OBJECT WORD
    wire ring_flag = relaxed_5 && row_closed;
    wire [4:0] phi = {LANE_GROUP, index_5};

    wire is_object = !reset && valid_5 && (maximum_5 || ring_flag) && code_5 != 3'd0;

    initial begin
        object_valid = 1'b0;
        object_word = 32'd0;
    end

    always @(posedge clk) begin
        object_valid <= is_object;
        object_word <= is_object ? {code_5, isolated_5, link_ok_5, sat_5, energy_5, eta_5, phi, ring_flag} : 32'd0;
    end
endmodule
