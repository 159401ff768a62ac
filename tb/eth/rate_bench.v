// Readout, MAC and RGMII pads together, for the rate run.
module rate_bench (
    input  wire         clk_link_l,
    input  wire         reset_link_l,
    input  wire [15:0]  raw_frame_start_l,
    input  wire [15:0]  raw_valid_l,
    input  wire [127:0] raw_tower_l,
    input  wire         clk_link_r,
    input  wire         reset_link_r,
    input  wire [15:0]  raw_frame_start_r,
    input  wire [15:0]  raw_valid_r,
    input  wire [127:0] raw_tower_r,

    input  wire         clk_alg,
    input  wire         reset_alg,
    input  wire         accept,
    input  wire         frame_start,
    input  wire [15:0]  frame_event,
    input  wire [15:0]  event_number,
    input  wire         scan_start,
    input  wire [15:0]  scan_event,
    input  wire [31:0]  scan_link_status,

    input  wire         clk_eth,
    input  wire         clk_eth90,
    input  wire         reset_eth,

    input  wire         clk_hk,
    input  wire         reset_hk,
    input  wire         ext_request,
    input  wire         ext_write,
    input  wire [14:0]  ext_address,
    input  wire [31:0]  ext_write_data,
    output wire         ext_read_valid,
    output wire [31:0]  ext_read_data,
    output wire         readout_busy,

    output wire [3:0]   rgmii_txd,
    output wire         rgmii_tx_ctl,
    output wire         rgmii_txc
);

    wire        queue_valid, queue_take, send_done, word_read, word_valid, word_error, packet_sent;
    wire [4:0]  queue_slot, word_slot;
    wire [15:0] queue_event, word_data;
    wire [7:0]  queue_missing, word_index;
    wire [31:0] queue_status;
    wire [2:0]  word_column;
    wire [47:0] mac_source, mac_dest;
    wire [31:0] ip_source, ip_dest;
    wire [15:0] udp_source, udp_dest;
    wire        latency_settled, phy_reset_n, mdio_start, mdio_read;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_write_data;

    readout buffer (
        .clk_link_l(clk_link_l), .reset_link_l(reset_link_l),
        .raw_frame_start_l(raw_frame_start_l),
        .raw_valid_l(raw_valid_l), .raw_tower_l(raw_tower_l),
        .clk_link_r(clk_link_r), .reset_link_r(reset_link_r),
        .raw_frame_start_r(raw_frame_start_r),
        .raw_valid_r(raw_valid_r), .raw_tower_r(raw_tower_r),
        .clk_alg(clk_alg), .reset_alg(reset_alg), .accept(accept),
        .frame_start(frame_start), .frame_event(frame_event),
        .scan_start(scan_start), .scan_event(scan_event), .scan_link_status(scan_link_status),
        .numbering({2'b01, event_number}), .staged_accept_latency(4'd4), .target_event(16'd0), .config_pending(1'b0),
        .latency_settled(latency_settled),
        .clk_eth(clk_eth), .reset_eth(reset_eth),
        .queue_valid(queue_valid), .queue_slot(queue_slot), .queue_event(queue_event),
        .queue_missing(queue_missing), .queue_status(queue_status), .queue_take(queue_take),
        .send_done(send_done), .word_read(word_read), .word_slot(word_slot),
        .word_column(word_column), .word_index(word_index), .word_valid(word_valid),
        .word_data(word_data), .word_error(word_error), .packet_sent(packet_sent),
        .clk_hk(clk_hk), .reset_hk(reset_hk),
        .ext_request(ext_request), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_valid(ext_read_valid), .ext_read_data(ext_read_data),
        .readout_busy(readout_busy),
        .mac_source(mac_source), .mac_dest(mac_dest), .ip_source(ip_source), .ip_dest(ip_dest),
        .udp_source(udp_source), .udp_dest(udp_dest), .phy_reset_n(phy_reset_n),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
        .mdio_busy(1'b0), .mdio_read_data(16'd0)
    );

    wire [3:0] txd_rise, txd_fall;
    wire       tx_en, tx_error;

    eth_mac mac (
        .clk_eth(clk_eth), .reset(reset_eth), .clk_hk(clk_hk),
        .mac_source(mac_source), .mac_dest(mac_dest), .ip_source(ip_source), .ip_dest(ip_dest),
        .udp_source(udp_source), .udp_dest(udp_dest),
        .queue_valid(queue_valid), .queue_slot(queue_slot), .queue_event(queue_event),
        .queue_missing(queue_missing), .queue_status(queue_status), .queue_take(queue_take),
        .send_done(send_done), .word_read(word_read), .word_slot(word_slot), .word_column(word_column),
        .word_index(word_index), .word_valid(word_valid), .word_data(word_data), .word_error(word_error),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_en(tx_en), .tx_error(tx_error),
        .packet_sent(packet_sent)
    );

    rgmii_pad pads (
        .clk_eth(clk_eth), .clk_eth90(clk_eth90), .reset(reset_eth),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_en(tx_en), .tx_error(tx_error),
        .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl), .txc(rgmii_txc)
    );

endmodule
