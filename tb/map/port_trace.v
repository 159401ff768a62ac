// Writes every map_core port of tb_map_core once a cycle, for comparing two versions of the core.
module port_trace;
    integer handle;
    reg [8*128-1:0] trace_name;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "ports.trace";
        handle = $fopen(trace_name, "w");
    end

    always @(negedge tb_map_core.clk)
        $fdisplay(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  tb_map_core.fifo_read_enable, tb_map_core.phase, tb_map_core.read_point,
                  tb_map_core.read_point_valid, tb_map_core.read_start, tb_map_core.event_number,
                  tb_map_core.event_offset, tb_map_core.write_slot, tb_map_core.scan_start,
                  tb_map_core.scan_slot, tb_map_core.scan_event, tb_map_core.scan_link_status,
                  tb_map_core.frame_start, tb_map_core.frame_event, tb_map_core.link_status,
                  tb_map_core.link_included, tb_map_core.column_valid, tb_map_core.column_eta,
                  tb_map_core.column_towers, tb_map_core.crc_error, tb_map_core.event_mismatch,
                  tb_map_core.fifo_slip, tb_map_core.map_corrected, tb_map_core.map_uncorrectable,
                  tb_map_core.write_overflow);
endmodule
