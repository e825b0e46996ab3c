// ----------------------------------------------------------------------------
// formats.cpp  Packet, link word and host transaction formats
// ----------------------------------------------------------------------------
#include "formats.h"

#include <cstdio>

#include "crc32.h"

namespace tb {

using u128 = unsigned __int128;

static Flit flit_from(u128 value)
{
    Flit flit;
    for (int i = 0; i < 16; i++)
        flit[i] = uint8_t(value >> (8 * (15 - i)));
    return flit;
}

static u128 flit_value(const Flit& flit)
{
    u128 value = 0;
    for (int i = 0; i < 16; i++)
        value = (value << 8) | flit[i];
    return value;
}

static uint64_t field(u128 value, int high, int low)
{
    return uint64_t(value >> low) & ((uint64_t(1) << (high - low + 1)) - 1);
}

// ============================================================================
// Fabric packets
// ============================================================================

Flit encode_packet_header(const PacketHeader& h)
{
    u128 v = 0;
    v |= u128(h.msg_id & 0x1FFF) << 115;
    v |= u128(h.gen & 0x1F) << 110;
    v |= u128(h.pkt_index & 0x3F) << 104;
    v |= u128(h.pkt_count & 0x7F) << 97;
    v |= u128(h.context & 0x7) << 94;
    v |= u128(h.payload_len & 0x1FF) << 85;
    v |= u128(h.source) << 69;
    return flit_from(v);
}

PacketHeader decode_packet_header(const Flit& flit)
{
    u128 v = flit_value(flit);
    PacketHeader h;
    h.msg_id      = field(v, 127, 115);
    h.gen         = field(v, 114, 110);
    h.pkt_index   = field(v, 109, 104);
    h.pkt_count   = field(v, 103, 97);
    h.context     = field(v, 96, 94);
    h.payload_len = field(v, 93, 85);
    h.source      = field(v, 84, 69);
    return h;
}

Flit encode_match_header(const MatchHeader& m)
{
    u128 v = 0;
    v |= u128(m.source) << 112;
    v |= u128(m.tag) << 96;
    v |= u128(m.msg_length & 0x7FFF) << 81;
    return flit_from(v);
}

MatchHeader decode_match_header(const Flit& flit)
{
    u128 v = flit_value(flit);
    MatchHeader m;
    m.source     = field(v, 127, 112);
    m.tag        = field(v, 111, 96);
    m.msg_length = field(v, 95, 81);
    return m;
}

Bytes FabricPacket::body() const
{
    Bytes body;
    Flit h = encode_packet_header(header);
    body.insert(body.end(), h.begin(), h.end());
    if (is_header()) {
        Flit m = encode_match_header(match);
        body.insert(body.end(), m.begin(), m.end());
    }
    body.insert(body.end(), payload.begin(), payload.end());
    return body;
}

int FabricPacket::flits() const
{
    return 1 + (is_header() ? 1 : 0) + (int(payload.size()) + 15) / 16;
}

int FabricPacket::link_words() const
{
    int body = 16 + (is_header() ? 16 : 0) + int(payload.size());
    return (body + 4) / 5 + 2;
}

bool parse_body(const Bytes& body, FabricPacket& packet)
{
    if (body.size() < 16)
        return false;
    Flit flit;
    std::copy(body.begin(), body.begin() + 16, flit.begin());
    packet.header = decode_packet_header(flit);
    size_t offset = 16;
    if (packet.header.pkt_index == 0) {
        if (body.size() < 32)
            return false;
        std::copy(body.begin() + 16, body.begin() + 32, flit.begin());
        packet.match = decode_match_header(flit);
        offset = 32;
    }
    size_t length = packet.header.payload_len;
    size_t padded = (offset + length + 4) / 5 * 5;
    if (body.size() != padded || length > 256)
        return false;
    packet.payload.assign(body.begin() + offset, body.begin() + offset + length);
    return true;
}

// ============================================================================
// Fabric receive link words
// ============================================================================

uint64_t fabric_word(int framing, uint64_t payload)
{
    return (uint64_t(framing & 3) << 40) | (payload & 0xFFFFFFFFFFULL);
}

std::vector<uint64_t> encode_link_packet(const Bytes& body, uint8_t seq)
{
    Bytes padded = body;
    while (padded.size() % 5)
        padded.push_back(0);
    std::vector<uint64_t> words;
    words.push_back(fabric_word(FRAMING_START, 0));
    for (size_t i = 0; i < padded.size(); i += 5) {
        uint64_t payload = 0;
        for (int k = 0; k < 5; k++)
            payload = (payload << 8) | padded[i + k];
        words.push_back(fabric_word(FRAMING_DATA, payload));
    }
    uint32_t crc = crc32(padded.data(), padded.size());
    words.push_back(fabric_word(FRAMING_END, (uint64_t(seq) << 32) | crc));
    return words;
}

// ============================================================================
// Fabric transmit link messages
// ============================================================================

uint32_t encode_tx_message(const TxMessage& m)
{
    uint32_t v = 0;
    switch (m.kind) {
    case TxKind::Idle:
        break;
    case TxKind::Ack:
        v = (1u << 24) | (uint32_t(m.msg_id & 0x1FFF) << 11) | (uint32_t(m.gen & 0x1F) << 6) |
            (m.pkt_index & 0x3F);
        break;
    case TxKind::MessageDone:
        v = (2u << 24) | (uint32_t(m.msg_id & 0x1FFF) << 11) | (uint32_t(m.gen & 0x1F) << 6) |
            (m.timed_out ? 1 : 0);
        break;
    case TxKind::DataCredit:
    case TxKind::HeaderCredit:
        v = (3u << 24) | (uint32_t(m.kind == TxKind::HeaderCredit ? 1 : 0) << 22) |
            (uint32_t(m.flits & 0x1FF) << 13) | m.seq;
        break;
    case TxKind::Retransmit:
        v = (3u << 24) | (2u << 22) | m.seq;
        break;
    case TxKind::Reserved:
        v = (3u << 24) | (3u << 22);
        break;
    }
    return v;
}

TxMessage decode_tx_message(uint32_t v)
{
    TxMessage m;
    switch ((v >> 24) & 3) {
    case 0:
        m.kind = TxKind::Idle;
        break;
    case 1:
        m.kind      = TxKind::Ack;
        m.msg_id    = (v >> 11) & 0x1FFF;
        m.gen       = (v >> 6) & 0x1F;
        m.pkt_index = v & 0x3F;
        break;
    case 2:
        m.kind      = TxKind::MessageDone;
        m.msg_id    = (v >> 11) & 0x1FFF;
        m.gen       = (v >> 6) & 0x1F;
        m.timed_out = v & 1;
        break;
    case 3:
        switch ((v >> 22) & 3) {
        case 0: m.kind = TxKind::DataCredit; break;
        case 1: m.kind = TxKind::HeaderCredit; break;
        case 2: m.kind = TxKind::Retransmit; break;
        default: m.kind = TxKind::Reserved; break;
        }
        m.flits = (v >> 13) & 0x1FF;
        m.seq   = v & 0xFF;
        break;
    }
    return m;
}

// ============================================================================
// Host transmit transactions
// ============================================================================

bool CompletionFields::operator==(const CompletionFields& o) const
{
    return context == o.context && complete == o.complete && timed_out == o.timed_out &&
           unmatched == o.unmatched && unexpected == o.unexpected && truncated == o.truncated &&
           source_tag_error == o.source_tag_error &&
           msg_id == o.msg_id && gen == o.gen && cookie == o.cookie && length == o.length &&
           packets == o.packets && source == o.source && tag == o.tag;
}

std::string CompletionFields::text() const
{
    char line[200];
    snprintf(line, sizeof line,
             "ctx %u id %u gen %u status %c%c%c%c%c%c cookie %u length %u packets %u source %u tag %u",
             context, msg_id, gen, complete ? 'C' : '-', timed_out ? 'T' : '-',
             unmatched ? 'M' : '-', unexpected ? 'U' : '-', truncated ? 'R' : '-',
             source_tag_error ? 'P' : '-', cookie, length,
             packets, source, tag);
    return line;
}

static void put16(Bytes& b, int at, uint32_t v)
{
    b[at]     = uint8_t(v >> 8);
    b[at + 1] = uint8_t(v);
}

static uint32_t get16(const Bytes& b, int at)
{
    return (uint32_t(b[at]) << 8) | b[at + 1];
}

Bytes HostTransaction::encode() const
{
    Bytes b(op == HostOp::Write ? 10 : op == HostOp::Completion ? 20 : 10, 0);
    uint8_t context_bits = uint8_t((context & 7) << 1);
    switch (op) {
    case HostOp::Write: {
        uint32_t length = uint32_t(data.size());
        b[0] = uint8_t(0x10 | context_bits | ((length >> 8) & 1));
        b[1] = uint8_t(length);
        for (int i = 0; i < 6; i++)
            b[2 + i] = uint8_t(address >> (8 * (5 - i)));
        put16(b, 8, uint32_t(msg_id) << 3);
        b.insert(b.end(), data.begin(), data.end());
        break;
    }
    case HostOp::Completion: {
        const CompletionFields& c = completion;
        b[0] = uint8_t(0x20 | ((c.context & 7) << 1));
        b[1] = uint8_t((c.complete << 7) | (c.timed_out << 6) | (c.unmatched << 5) |
                       (c.unexpected << 4) | (c.truncated << 3) | (c.source_tag_error << 2));
        put16(b, 2, uint32_t(c.msg_id) << 3);
        b[4] = uint8_t((c.gen & 0x1F) << 3);
        put16(b, 5, c.cookie);
        put16(b, 7, c.length & 0x7FFF);
        b[9] = c.packets & 0x7F;
        put16(b, 10, c.source);
        put16(b, 12, c.tag);
        break;
    }
    case HostOp::RegisterData:
        b[0] = 0x30;
        put16(b, 1, reg_address);
        put16(b, 3, reg_data >> 16);
        put16(b, 5, reg_data & 0xFFFF);
        break;
    case HostOp::PostRefused:
        b[0] = uint8_t(0x40 | context_bits);
        put16(b, 1, cookie);
        break;
    case HostOp::PostCredit:
        b[0] = uint8_t(0x50 | context_bits);
        b[1] = count;
        break;
    case HostOp::OverflowEmpty:
        b[0] = uint8_t(0x60 | context_bits);
        put16(b, 1, uint32_t(msg_id) << 3);
        break;
    }
    return b;
}

int host_transaction_length(const uint8_t* first_two)
{
    switch (first_two[0] >> 4) {
    case 1: return 10 + (((first_two[0] & 1) << 8) | first_two[1]);
    case 2: return 20;
    case 3: case 4: case 5: case 6: return 10;
    default: return -1;
    }
}

static bool all_zero(const Bytes& b, int from, int to)
{
    for (int i = from; i < to; i++)
        if (b[i])
            return false;
    return true;
}

bool decode_host_transaction(const Bytes& b, HostTransaction& t, std::string& error)
{
    if (b.size() < 10) {
        error = "transaction shorter than 10 bytes";
        return false;
    }
    int length = host_transaction_length(b.data());
    if (length < 0 || int(b.size()) != length) {
        error = "bad opcode or length";
        return false;
    }
    t = HostTransaction();
    t.op      = HostOp(b[0] >> 4);
    t.context = (b[0] >> 1) & 7;
    switch (t.op) {
    case HostOp::Write: {
        int data_length = length - 10;
        if (data_length < 1 || data_length > 256) {
            error = "write length outside 1..256";
            return false;
        }
        for (int i = 0; i < 6; i++)
            t.address = (t.address << 8) | b[2 + i];
        t.msg_id = get16(b, 8) >> 3;
        t.reserved_nonzero = (b[9] & 7) != 0;
        t.data.assign(b.begin() + 10, b.end());
        break;
    }
    case HostOp::Completion: {
        CompletionFields& c = t.completion;
        c.context    = t.context;
        c.complete   = b[1] >> 7;
        c.timed_out  = (b[1] >> 6) & 1;
        c.unmatched  = (b[1] >> 5) & 1;
        c.unexpected = (b[1] >> 4) & 1;
        c.truncated  = (b[1] >> 3) & 1;
        c.source_tag_error = (b[1] >> 2) & 1;
        c.msg_id     = get16(b, 2) >> 3;
        c.gen        = b[4] >> 3;
        c.cookie     = get16(b, 5);
        c.length     = get16(b, 7) & 0x7FFF;
        c.packets    = b[9] & 0x7F;
        c.source     = get16(b, 10);
        c.tag        = get16(b, 12);
        t.msg_id     = c.msg_id;
        t.reserved_nonzero = (b[0] & 1) || (b[1] & 3) || (b[3] & 7) || (b[4] & 7) ||
                             (b[7] & 0x80) || (b[9] & 0x80) || !all_zero(b, 14, 20);
        break;
    }
    case HostOp::RegisterData:
        t.reg_address = get16(b, 1);
        t.reg_data    = (get16(b, 3) << 16) | get16(b, 5);
        t.reserved_nonzero = (b[0] & 0xF) || !all_zero(b, 7, 10);
        break;
    case HostOp::PostRefused:
        t.cookie = get16(b, 1);
        t.reserved_nonzero = (b[0] & 1) || !all_zero(b, 3, 10);
        break;
    case HostOp::PostCredit:
        t.count = b[1];
        t.reserved_nonzero = (b[0] & 1) || !all_zero(b, 2, 10) || t.count == 0;
        break;
    case HostOp::OverflowEmpty:
        t.msg_id = get16(b, 1) >> 3;
        t.reserved_nonzero = (b[0] & 1) || (b[2] & 7) || !all_zero(b, 3, 10);
        break;
    }
    return true;
}

std::string HostTransaction::text() const
{
    char line[240];
    switch (op) {
    case HostOp::Write:
        snprintf(line, sizeof line, "write ctx %u id %u address 0x%012llx length %zu", context,
                 msg_id, (unsigned long long)address, data.size());
        return line;
    case HostOp::Completion:
        return "completion " + completion.text();
    case HostOp::RegisterData:
        snprintf(line, sizeof line, "register data 0x%04x = 0x%08x", reg_address, reg_data);
        return line;
    case HostOp::PostRefused:
        snprintf(line, sizeof line, "post refused ctx %u cookie %u", context, cookie);
        return line;
    case HostOp::PostCredit:
        snprintf(line, sizeof line, "post credit ctx %u count %u", context, count);
        return line;
    case HostOp::OverflowEmpty:
        snprintf(line, sizeof line, "overflow empty ctx %u id %u", context, msg_id);
        return line;
    }
    return "?";
}

HostWord unpack_host_word(const std::array<uint8_t, 12>& lanes)
{
    u128 value = 0;
    for (int k = 11; k >= 0; k--)
        value = (value << 7) | (lanes[k] & 0x7F);
    HostWord word;
    word.framing = uint8_t(value >> 80) & 0xF;
    for (int i = 0; i < 10; i++)
        word.bytes[i] = uint8_t(value >> (72 - 8 * i));
    return word;
}

std::array<uint8_t, 12> pack_host_word(const HostWord& word)
{
    u128 value = u128(word.framing & 0xF) << 80;
    for (int i = 0; i < 10; i++)
        value |= u128(word.bytes[i]) << (72 - 8 * i);
    std::array<uint8_t, 12> lanes;
    for (int k = 0; k < 12; k++)
        lanes[k] = uint8_t(value >> (7 * k)) & 0x7F;
    return lanes;
}

// ============================================================================
// Host receive commands
// ============================================================================

std::vector<uint32_t> encode_host_command(HostCommand command, const std::vector<uint64_t>& fields,
                                          const std::vector<int>& widths)
{
    std::vector<int> bits;
    for (size_t i = 0; i < fields.size(); i++)
        for (int b = widths[i] - 1; b >= 0; b--)
            bits.push_back(int((fields[i] >> b) & 1));
    std::vector<uint32_t> words;
    uint32_t first = (1u << 20) | (uint32_t(command) << 16);
    size_t at = 0;
    for (int b = 15; b >= 0; b--, at++)
        if (at < bits.size() && bits[at])
            first |= 1u << b;
    words.push_back(first);
    while (at < bits.size()) {
        uint32_t word = 0;
        for (int b = 19; b >= 0; b--, at++)
            if (at < bits.size() && bits[at])
                word |= 1u << b;
        words.push_back(word);
    }
    return words;
}

std::vector<uint32_t> encode_post(const PostFields& p)
{
    return encode_host_command(HostCommand::Post,
                               {p.context, p.source, p.tag, p.source_wild, p.tag_wild, p.address,
                                p.length, p.cookie},
                               {3, 16, 16, 1, 1, 48, 15, 16});
}

std::vector<uint32_t> encode_register_write(uint16_t address, uint32_t data)
{
    return encode_host_command(HostCommand::RegisterWrite, {address, data, 0}, {16, 32, 8});
}

std::vector<uint32_t> encode_register_read(uint16_t address)
{
    return encode_host_command(HostCommand::RegisterRead, {address}, {16});
}

std::vector<uint32_t> encode_overflow_return(uint8_t context, uint64_t address)
{
    return encode_host_command(HostCommand::OverflowReturn, {context, address, 0}, {3, 48, 5});
}

std::vector<uint32_t> encode_simple(HostCommand command)
{
    return encode_host_command(command, {}, {});
}

int host_command_words(int opcode)
{
    switch (opcode) {
    case 3: return 6;
    case 4: case 6: return 3;
    default: return 1;
    }
}

}  // namespace tb
