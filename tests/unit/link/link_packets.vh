// ----------------------------------------------------------------------------
// link_packets.vh  Test packet contents and reference CRC-32
// ----------------------------------------------------------------------------

// Packet n is a header packet when n is a multiple of three. Every field and
// payload byte is a function of n, so a checker can rebuild any packet from
// its message ID. Every 23rd packet has a payload length of 257 to 511,
// which breaks only the steering rules, so the link commits it.

function automatic is_header_packet(input integer n);
    is_header_packet = (n % 3) == 0;
endfunction

function automatic integer payload_length(input integer n);
    payload_length = (n % 23) == 22    ? 257 + (n * 11) % 255 :
                     is_header_packet(n) ? (n * 53) % 257 : 1 + (n * 37) % 256;
endfunction

function automatic integer body_length(input integer n);
    body_length = 16 + (is_header_packet(n) ? 16 : 0) + payload_length(n);
endfunction

function automatic integer flit_count(input integer n);
    flit_count = (body_length(n) + 15) / 16;
endfunction

function automatic [127:0] packet_header(input integer n);
    reg [12:0] msg_id;
    reg [4:0]  gen;
    reg [5:0]  pkt_index;
    reg [8:0]  length;
    begin
        msg_id    = n;
        gen       = n;
        pkt_index = is_header_packet(n) ? 6'd0 : 6'd1 + (n % 7);
        length    = payload_length(n);
        packet_header = {msg_id, gen, pkt_index, 7'd8, n[2:0], length, 16'hA5A5 ^ n[15:0], 69'd0};
    end
endfunction

function automatic [127:0] match_header(input integer n);
    reg [15:0] tag;
    begin
        tag = n * 3;
        match_header = {16'hA5A5 ^ n[15:0], tag, 15'd300, 81'd0};
    end
endfunction

function automatic [7:0] body_byte(input integer n, input integer index);
    reg [127:0] header;
    begin
        if (index >= body_length(n)) begin
            body_byte = 8'd0;
        end else if (index < 16) begin
            header    = packet_header(n);
            body_byte = header[127 - 8 * index -: 8];
        end else if (is_header_packet(n) && index < 32) begin
            header    = match_header(n);
            body_byte = header[127 - 8 * (index - 16) -: 8];
        end else begin
            body_byte = n * 7 + index * 13;
        end
    end
endfunction

function automatic [127:0] expected_flit(input integer n, input integer flit);
    integer k;
    begin
        for (k = 0; k < 16; k = k + 1)
            expected_flit[127 - 8 * k -: 8] = body_byte(n, 16 * flit + k);
    end
endfunction

// Bitwise CRC-32 as zlib, one byte at a time
function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] value);
    integer k;
    reg [31:0] c;
    begin
        c = crc;
        for (k = 0; k < 8; k = k + 1)
            c = (c >> 1) ^ ((c[0] ^ value[k]) ? 32'hEDB88320 : 32'h0);
        crc_byte = c;
    end
endfunction
