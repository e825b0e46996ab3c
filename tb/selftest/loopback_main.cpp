// ----------------------------------------------------------------------------
// loopback_main.cpp  Testbench self-test against the stand-in device
// ----------------------------------------------------------------------------
#include <cstdio>
#include <cstring>
#include <string>

#include "../common/crc32.h"
#include "../common/formats.h"
#include "loopback_device.h"

using namespace tb;

static int format_failures = 0;

static void expect(bool condition, const char* what)
{
    if (!condition) {
        format_failures++;
        printf("format check failed: %s\n", what);
    }
}

// ============================================================================
// Encoder and decoder round trips
// ============================================================================

static void format_checks()
{
    const char* text = "123456789";
    expect(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "CRC-32 check value");

    PacketHeader h;
    h.msg_id = 0x1ABC;
    h.gen = 0x15;
    h.pkt_index = 0x2A;
    h.pkt_count = 64;
    h.context = 5;
    h.payload_len = 256;
    h.source = 0xBEEF;
    PacketHeader back = decode_packet_header(encode_packet_header(h));
    expect(back.msg_id == h.msg_id && back.gen == h.gen && back.pkt_index == h.pkt_index &&
               back.pkt_count == h.pkt_count && back.context == h.context &&
               back.payload_len == h.payload_len && back.source == h.source,
           "packet header round trip");
    Flit f = encode_packet_header(h);
    expect(f[0] == uint8_t(0x1ABC >> 5), "msg_id in flit[127:115]");

    MatchHeader m;
    m.source = 0x1234;
    m.tag = 0xFEDC;
    m.msg_length = 16384;
    MatchHeader mb = decode_match_header(encode_match_header(m));
    expect(mb.source == m.source && mb.tag == m.tag && mb.msg_length == m.msg_length, "match header round trip");

    FabricPacket packet;
    packet.header = h;
    packet.header.pkt_index = 0;
    packet.header.payload_len = 3;
    packet.match = m;
    packet.payload = {1, 2, 3};
    std::vector<uint64_t> words = encode_link_packet(packet.body(), 7);
    expect(int(words.size()) == packet.link_words(), "link words per packet");
    expect(words.front() >> 40 == FRAMING_START && words.back() >> 40 == FRAMING_END, "packet framing");
    FabricPacket parsed;
    Bytes body = packet.body();
    while (body.size() % 5)
        body.push_back(0);
    expect(parse_body(body, parsed) && parsed.payload == packet.payload, "body parse");
    expect(packet.flits() == 3, "flits of a 3-byte header packet");

    TxMessage ack;
    ack.kind = TxKind::Ack;
    ack.msg_id = 8191;
    ack.gen = 31;
    ack.pkt_index = 63;
    TxMessage ab = decode_tx_message(encode_tx_message(ack));
    expect(ab.kind == TxKind::Ack && ab.msg_id == 8191 && ab.gen == 31 && ab.pkt_index == 63, "ack round trip");
    TxMessage credit;
    credit.kind = TxKind::HeaderCredit;
    credit.flits = 64;
    credit.seq = 200;
    TxMessage cb = decode_tx_message(encode_tx_message(credit));
    expect(cb.kind == TxKind::HeaderCredit && cb.flits == 64 && cb.seq == 200, "credit round trip");

    HostTransaction w;
    w.op = HostOp::Write;
    w.context = 6;
    w.address = 0xA5A5A5A5A5A5ULL;
    w.msg_id = 4097;
    w.data = Bytes(256, 0x5A);
    HostTransaction wb;
    std::string why;
    expect(decode_host_transaction(w.encode(), wb, why) && wb.address == w.address && wb.msg_id == 4097 &&
               wb.context == 6 && wb.data == w.data,
           "write round trip");
    HostTransaction c;
    c.op = HostOp::Completion;
    c.completion.context = 3;
    c.completion.complete = true;
    c.completion.truncated = true;
    c.completion.msg_id = 77;
    c.completion.gen = 9;
    c.completion.cookie = 0xCAFE;
    c.completion.length = 16384;
    c.completion.packets = 64;
    c.completion.source = 0x0102;
    c.completion.tag = 0x0304;
    c.context = 3;
    HostTransaction cbk;
    expect(decode_host_transaction(c.encode(), cbk, why) && cbk.completion == c.completion && !cbk.reserved_nonzero,
           "completion round trip");

    HostWord hw;
    hw.framing = 4;
    for (int i = 0; i < 10; i++)
        hw.bytes[i] = uint8_t(0x11 * i);
    HostWord hb = unpack_host_word(pack_host_word(hw));
    expect(hb.framing == 4 && hb.bytes == hw.bytes, "host word round trip");

    std::vector<uint32_t> post_words = encode_post(PostFields());
    expect(post_words.size() == 6 && post_words[0] == ((1u << 20) | (3u << 16)), "post is six words");
    expect(encode_register_write(0x1000, 5).size() == 3, "register write is three words");
    expect(encode_overflow_return(1, 0x4000).size() == 3, "overflow return is three words");
    expect(FABRIC_TRAIN >> 35 == 0x0F && FABRIC_TRAIN >> 40 == 0, "training word framing is control");
}

// ============================================================================
// Scenario through the stand-in device
// ============================================================================

int main(int argc, char** argv)
{
    std::string path, fault, report_path;
    Bench bench;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--case" && i + 1 < argc)
            path = argv[++i];
        else if (arg == "--fault" && i + 1 < argc)
            fault = argv[++i];
        else if (arg == "--inject" && i + 1 < argc)
            bench.inject = argv[++i];
        else if (arg == "--seed" && i + 1 < argc)
            bench.set_option("seed", argv[++i]);
        else if (arg == "--verbose")
            bench.verbose = true;
        else if (arg == "--report" && i + 1 < argc)
            report_path = argv[++i];
        else if (arg == "--wall" && i + 1 < argc)
            ++i;
        else {
            fprintf(stderr, "usage: %s [--case FILE] [--fault drop-write|skip-xoff|hold-credit|done-lost|clock-bit6] [--inject write|completion]\n",
                    argv[0]);
            return 2;
        }
    }

    format_checks();
    printf("format checks   %s\n", format_failures ? "FAIL" : "PASS");
    if (path.empty())
        return format_failures ? 1 : 0;

    std::string error;
    if (!bench.load(path, error)) {
        fprintf(stderr, "%s\n", error.c_str());
        return 2;
    }
    LoopbackDevice device(100, -100, 30, bench.skew());
    device.drop_first_write = fault == "drop-write";
    device.skip_xoff = fault == "skip-xoff";
    device.hold_credit = fault == "hold-credit";
    device.timer_done_lost = fault == "done-lost";
    if (fault == "clock-bit6")
        device.clock_rising_at_bit6();

    bench.step(0);
    while (!bench.finished()) {
        double t = std::min(bench.next_time(), device.next_time());
        bench.step(t);
        device.step(t);
        device.observe(t, bench.pins());
        bench.observe(t, device.outputs());
    }
    FILE* out = report_path.empty() ? stdout : fopen(report_path.c_str(), "w");
    int result = bench.report(out ? out : stdout);
    if (out && out != stdout) {
        fclose(out);
        bench.report(stdout);
    }
    return result || format_failures ? 1 : 0;
}
