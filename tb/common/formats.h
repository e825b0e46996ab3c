// ----------------------------------------------------------------------------
// formats.h  Packet, link word and host transaction formats
// ----------------------------------------------------------------------------
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

using Flit  = std::array<uint8_t, 16>;
using Bytes = std::vector<uint8_t>;

// ============================================================================
// Fabric packets
// ============================================================================

struct PacketHeader {
    uint16_t msg_id      = 0;
    uint8_t  gen         = 0;
    uint8_t  pkt_index   = 0;
    uint8_t  pkt_count   = 1;
    uint8_t  context     = 0;
    uint16_t payload_len = 0;
    uint16_t source      = 0;
};

struct MatchHeader {
    uint16_t source     = 0;
    uint16_t tag        = 0;
    uint16_t msg_length = 0;
};

struct FabricPacket {
    PacketHeader header;
    MatchHeader  match;
    Bytes        payload;

    bool is_header() const { return header.pkt_index == 0; }
    Bytes body() const;
    int flits() const;
    int link_words() const;
};

Flit encode_packet_header(const PacketHeader& header);
PacketHeader decode_packet_header(const Flit& flit);
Flit encode_match_header(const MatchHeader& match);
MatchHeader decode_match_header(const Flit& flit);
bool parse_body(const Bytes& body, FabricPacket& packet);

// ============================================================================
// Fabric receive link words (42 bits)
// ============================================================================

constexpr uint64_t repeat_symbol(uint64_t symbol, int lanes)
{
    return lanes == 0 ? 0 : (repeat_symbol(symbol, lanes - 1) << 7) | symbol;
}

constexpr uint8_t  TRAIN_SYMBOL  = 0x0F;
constexpr uint64_t FABRIC_TRAIN  = repeat_symbol(TRAIN_SYMBOL, 6);
constexpr uint32_t FABRIC_TX_TRAIN = repeat_symbol(TRAIN_SYMBOL, 2);
constexpr int FRAMING_CONTROL = 0, FRAMING_START = 1, FRAMING_DATA = 2, FRAMING_END = 3;

uint64_t fabric_word(int framing, uint64_t payload);
std::vector<uint64_t> encode_link_packet(const Bytes& body, uint8_t seq);

// ============================================================================
// Fabric transmit link messages (26 bits in two 14-bit words)
// ============================================================================

enum class TxKind { Idle, Ack, MessageDone, DataCredit, HeaderCredit, Retransmit, Reserved };

struct TxMessage {
    TxKind   kind      = TxKind::Idle;
    uint16_t msg_id    = 0;
    uint8_t  gen       = 0;
    uint8_t  pkt_index = 0;
    bool     timed_out = false;
    uint16_t flits     = 0;
    uint8_t  seq       = 0;
};

uint32_t encode_tx_message(const TxMessage& message);
TxMessage decode_tx_message(uint32_t bits);

// ============================================================================
// Host transmit transactions (84-bit words, byte packed)
// ============================================================================

enum class HostOp { Write = 1, Completion = 2, RegisterData = 3, PostRefused = 4,
                    PostCredit = 5, OverflowEmpty = 6 };

struct CompletionFields {
    uint8_t  context   = 0;
    bool     complete  = false;
    bool     timed_out = false;
    bool     unmatched = false;
    bool     unexpected = false;
    bool     truncated = false;
    bool     source_tag_error = false;
    uint16_t msg_id    = 0;
    uint8_t  gen       = 0;
    uint16_t cookie    = 0;
    uint16_t length    = 0;
    uint8_t  packets   = 0;
    uint16_t source    = 0;
    uint16_t tag       = 0;
    bool operator==(const CompletionFields& other) const;
    std::string text() const;
};

struct HostTransaction {
    HostOp   op       = HostOp::Write;
    uint8_t  context  = 0;
    uint64_t address  = 0;
    uint16_t msg_id   = 0;
    Bytes    data;
    CompletionFields completion;
    uint16_t reg_address = 0;
    uint32_t reg_data    = 0;
    uint16_t cookie      = 0;
    uint8_t  count       = 0;
    bool     reserved_nonzero = false;
    Bytes encode() const;
    std::string text() const;
};

int host_transaction_length(const uint8_t* first_two);
bool decode_host_transaction(const Bytes& bytes, HostTransaction& out, std::string& error);

struct HostWord {
    uint8_t framing = 15;
    std::array<uint8_t, 10> bytes{};
};

HostWord unpack_host_word(const std::array<uint8_t, 12>& lanes);
std::array<uint8_t, 12> pack_host_word(const HostWord& word);

// ============================================================================
// Host receive commands (21-bit words)
// ============================================================================

enum class HostCommand { Idle = 0, Xoff = 1, Xon = 2, Post = 3, RegisterWrite = 4,
                         RegisterRead = 5, OverflowReturn = 6 };

constexpr uint32_t HOST_RX_TRAIN = repeat_symbol(TRAIN_SYMBOL, 3);

struct PostFields {
    uint8_t  context = 0;
    uint16_t source  = 0;
    uint16_t tag     = 0;
    bool     source_wild = false;
    bool     tag_wild    = false;
    uint64_t address = 0;
    uint16_t length  = 0;
    uint16_t cookie  = 0;
};

std::vector<uint32_t> encode_host_command(HostCommand command, const std::vector<uint64_t>& fields,
                                          const std::vector<int>& widths);
std::vector<uint32_t> encode_post(const PostFields& post);
std::vector<uint32_t> encode_register_write(uint16_t address, uint32_t data);
std::vector<uint32_t> encode_register_read(uint16_t address);
std::vector<uint32_t> encode_overflow_return(uint8_t context, uint64_t address);
std::vector<uint32_t> encode_simple(HostCommand command);
int host_command_words(int opcode);

}  // namespace tb
