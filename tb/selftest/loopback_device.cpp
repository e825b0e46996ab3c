// ----------------------------------------------------------------------------
// loopback_device.cpp  Behavioural stand-in of the device at its pins
// ----------------------------------------------------------------------------
#include "loopback_device.h"

#include "../bench/registers.h"
#include "../common/crc32.h"

namespace tb {

constexpr double CORE_LATENCY_PS = 300e3;
constexpr uint64_t REQUEST_HOLDOFF_WORDS = 4096;
constexpr double CORE_CYCLE_PS = 1e6 / 75.0;

size_t LoopbackDevice::host_bytes() const
{
    size_t bytes = current_.size() - current_at_;
    for (const Bytes& t : host_queue_)
        bytes += t.size();
    return bytes;
}

LoopbackDevice::LoopbackDevice(double ppm_fab0, double ppm_fab1, double ppm_host, double skew_ps) : model_(config())
{
    double ppm[2] = {ppm_fab0, ppm_fab1};
    for (int p = 0; p < 2; p++) {
        ports_[p].rx.reset(new LinkDeserializer(6, [this, p](const uint8_t* s, double t) {
            rx_word(p, pack_symbols(s, 6), t);
        }));
        ports_[p].tx.reset(new LinkSerializer(2, ppm[p], 2000.0 + 100 * p, [this, p](double) { return tx_word(p); }));
    }
    host_rx_.reset(new LinkDeserializer(3, [this](const uint8_t* s, double t) {
        host_rx_word(uint32_t(pack_symbols(s, 3)), t);
    }));
    host_rx_->set_skew(skew_ps);
    for (int p = 0; p < 2; p++)
        ports_[p].rx->set_skew(skew_ps);
    host_tx_.reset(new LinkSerializer(12, ppm_host, 1700.0, [this](double t, uint8_t* symbols) { host_word(t, symbols); }));
    model_.sink = this;
}

ModelConfig LoopbackDevice::config()
{
    ModelConfig config;
    config.exact_sweep = true;
    config.match_delay_ps = 15 * config.core_period_ps;
    return config;
}

double LoopbackDevice::next_time() const
{
    double t = std::min({ports_[0].tx->next_edge(), ports_[1].tx->next_edge(), host_tx_->next_edge()});
    if (!core_.empty() && host_bytes() <= 320)
        t = std::min(t, std::max(core_.front().time, core_free_));
    return t;
}

void LoopbackDevice::step(double time)
{
    now_ = time;
    model_.advance(time);
    // One flit per core cycle, and no packet while the host queue is full
    while (!core_.empty() && core_.front().time <= time && core_free_ <= time && host_bytes() <= 320) {
        Pending p = core_.front();
        core_.pop_front();
        core_free_ = std::max(core_free_, p.time) + p.packet.flits() * CORE_CYCLE_PS;
        model_.packet(p.time, p.port, p.packet);
        uint32_t flits = uint32_t(p.packet.flits());
        uint32_t grant = (3u << 24) | (uint32_t(p.packet.is_header() ? 1 : 0) << 22) | (flits << 13) |
                         uint8_t(ports_[p.port].expected - 1);
        ports_[p.port].credits.push_back(grant);
    }
    for (int p = 0; p < 2; p++) {
        if (ports_[p].tx->next_edge() <= time) {
            ports_[p].tx->step();
            outputs_.fab_tx_clk[p] = ports_[p].tx->clock();
            outputs_.fab_tx_data[p] = uint8_t(ports_[p].tx->data());
        }
    }
    if (host_tx_->next_edge() <= time) {
        host_tx_->step();
        outputs_.host_tx_clk = host_tx_->clock();
        outputs_.host_tx_data = uint16_t(host_tx_->data());
    }
}

void LoopbackDevice::observe(double time, const InputPins& pins)
{
    for (int p = 0; p < 2; p++)
        ports_[p].rx->observe(time, pins.fab_rx_clk[p], pins.fab_rx_data[p]);
    host_rx_->observe(time, pins.host_rx_clk, pins.host_rx_data);
}

// ============================================================================
// Fabric receive link
// ============================================================================

void LoopbackDevice::request(int port)
{
    Port& p = ports_[port];
    if (p.request_holdoff && p.rx_words - p.request_word < REQUEST_HOLDOFF_WORDS)
        return;
    p.request_holdoff = true;
    p.request_word = p.rx_words;
    p.retransmit.push_back((3u << 24) | (2u << 22) | p.expected);
}

void LoopbackDevice::rx_word(int port, uint64_t word, double time)
{
    Port& p = ports_[port];
    p.rx_words++;
    if (word == FABRIC_TRAIN) {
        p.aligned = true;
        return;
    }
    if (!p.aligned)
        return;
    if (!p.credited) {
        p.credited = true;
        uint32_t last = uint8_t(p.expected - 1);
        p.credits.push_back((3u << 24) | (1u << 22) | (64u << 13) | last);
        p.credits.push_back((3u << 24) | (511u << 13) | last);
        if (!hold_credit)
            p.credits.push_back((3u << 24) | (1u << 13) | last);
    }
    int framing = int(word >> 40) & 3;
    uint64_t payload = word & 0xFFFFFFFFFFULL;
    switch (framing) {
    case FRAMING_CONTROL:
        return;
    case FRAMING_START:
        if (p.in_packet)
            request(port);
        p.in_packet = true;
        p.body.clear();
        return;
    case FRAMING_DATA:
        if (!p.in_packet) {
            request(port);
            return;
        }
        for (int k = 4; k >= 0; k--)
            p.body.push_back(uint8_t(payload >> (8 * k)));
        return;
    default:
        break;
    }
    if (!p.in_packet) {
        request(port);
        return;
    }
    p.in_packet = false;
    uint8_t seq = uint8_t(payload >> 32);
    uint32_t crc = uint32_t(payload);
    FabricPacket packet;
    bool good = crc32(p.body.data(), p.body.size()) == crc && parse_body(p.body, packet);
    if (!good) {
        request(port);
        return;
    }
    if (seq != p.expected) {
        int ahead = uint8_t(seq - p.expected);
        if (ahead >= 1 && ahead <= 127)
            request(port);
        return;
    }
    p.expected++;
    p.request_holdoff = false;
    core_.push_back({time + CORE_LATENCY_PS, port, packet});
}

// Retransmit requests, then credits, then acknowledgments
uint64_t LoopbackDevice::tx_word(int port)
{
    Port& p = ports_[port];
    if (!p.aligned)
        return FABRIC_TX_TRAIN;
    if (p.second_pending) {
        p.second_pending = false;
        return p.second;
    }
    uint32_t message = 0;
    std::deque<uint32_t>* queues[3] = {&p.retransmit, &p.credits, &p.acks};
    for (auto* q : queues)
        if (!q->empty()) {
            message = q->front();
            q->pop_front();
            break;
        }
    p.second_pending = true;
    p.second = message & 0x1FFF;
    return 0x2000 | ((message >> 13) & 0x1FFF);
}

// ============================================================================
// Host link
// ============================================================================

void LoopbackDevice::queue(const HostTransaction& t)
{
    if (host_up_)
        host_queue_.push_back(t.encode());
}

void LoopbackDevice::host_word(double, uint8_t* symbols)
{
    HostWord word;
    if (!host_up_) {
        for (int k = 0; k < 12; k++)
            symbols[k] = TRAIN_SYMBOL;
        return;
    }
    bool busy = current_at_ < current_.size();
    if (!busy && (host_queue_.empty() || (xoff_ && !skip_xoff))) {
        word.framing = 15;
        std::array<uint8_t, 12> lanes = pack_host_word(word);
        std::copy(lanes.begin(), lanes.end(), symbols);
        return;
    }
    word.framing = 0;
    for (int i = 0; i < 10; i++) {
        if (current_at_ >= current_.size()) {
            if (!host_queue_.empty() && word.framing == 0 && !(xoff_ && !skip_xoff)) {
                current_ = host_queue_.front();
                host_queue_.pop_front();
                current_at_ = 0;
                word.framing = uint8_t(i + 1);
            } else {
                word.bytes[i] = 0;
                continue;
            }
        }
        word.bytes[i] = current_[current_at_++];
    }
    std::array<uint8_t, 12> lanes = pack_host_word(word);
    std::copy(lanes.begin(), lanes.end(), symbols);
}

void LoopbackDevice::host_rx_word(uint32_t word, double time)
{
    if (word == HOST_RX_TRAIN) {
        if (++host_train_run_ >= 16 && !host_up_) {
            host_up_ = true;
            for (int c = 0; c < 8; c++) {
                HostTransaction t;
                t.op = HostOp::PostCredit;
                t.context = uint8_t(c);
                t.count = HostAgent::CREDITS_PER_CONTEXT;
                queue(t);
            }
        }
        return;
    }
    host_train_run_ = 0;
    if (!host_up_)
        return;
    if (word & (1u << 20)) {
        command_.assign(1, word);
        command_need_ = host_command_words(int(word >> 16) & 0xF);
    } else if (!command_.empty()) {
        command_.push_back(word);
    }
    if (!command_.empty() && int(command_.size()) == command_need_) {
        command(command_, time);
        command_.clear();
    }
}

static uint64_t take(const std::vector<uint32_t>& words, int& at, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; i++, at++) {
        int word = at < 16 ? 0 : 1 + (at - 16) / 20;
        int bit = at < 16 ? 15 - at : 19 - (at - 16) % 20;
        value = (value << 1) | ((words[word] >> bit) & 1);
    }
    return value;
}

void LoopbackDevice::command(const std::vector<uint32_t>& words, double time)
{
    int opcode = int(words[0] >> 16) & 0xF;
    int at = 0;
    switch (opcode) {
    case 1:
        xoff_ = true;
        return;
    case 2:
        xoff_ = false;
        return;
    case 3: {
        PostFields post;
        post.context = uint8_t(take(words, at, 3));
        post.source = uint16_t(take(words, at, 16));
        post.tag = uint16_t(take(words, at, 16));
        post.source_wild = take(words, at, 1);
        post.tag_wild = take(words, at, 1);
        post.address = take(words, at, 48);
        post.length = uint16_t(take(words, at, 15));
        post.cookie = uint16_t(take(words, at, 16));
        model_.post(time, post);
        return;
    }
    case 4: {
        uint16_t address = uint16_t(take(words, at, 16));
        uint32_t data = uint32_t(take(words, at, 32));
        if (address == REG_TIMEOUT)
            model_.set_timeout(time, int(data & 0xFFFF));
        for (int c = 0; c < 8; c++)
            if (address == context_register(c, REG_OVERFLOW_CAPACITY))
                model_.set_overflow_capacity(time, c, int(data & 0x7F));
        return;
    }
    case 5: {
        HostTransaction t;
        t.op = HostOp::RegisterData;
        t.reg_address = uint16_t(take(words, at, 16));
        t.reg_data = t.reg_address == REG_IDENT ? IDENT_VALUE : 0;
        if (t.reg_address == global_counter(0x0C))
            t.reg_data = uint32_t(model_.counters.timeouts_matching);
        for (int c = 0; c < 8; c++)
            if (t.reg_address == context_register(c, REG_POST_COUNT))
                t.reg_data = uint32_t(model_.live_receives(c));
        queue(t);
        return;
    }
    case 6: {
        uint8_t context = uint8_t(take(words, at, 3));
        uint64_t address = take(words, at, 48);
        model_.overflow_return(time, context, address);
        return;
    }
    default:
        return;
    }
}

// ============================================================================
// Model outputs
// ============================================================================

void LoopbackDevice::write(uint8_t context, uint16_t msg_id, uint64_t address, const Bytes& data)
{
    if (drop_first_write) {
        drop_first_write = false;
        return;
    }
    HostTransaction t;
    t.op = HostOp::Write;
    t.context = context;
    t.msg_id = msg_id;
    t.address = address;
    t.data = data;
    queue(t);
}

void LoopbackDevice::completion(const CompletionFields& fields)
{
    HostTransaction t;
    t.op = HostOp::Completion;
    t.context = fields.context;
    t.completion = fields;
    queue(t);
}

void LoopbackDevice::ack(int port, uint16_t msg_id, uint8_t gen, uint8_t pkt_index)
{
    TxMessage m;
    m.kind = TxKind::Ack;
    m.msg_id = msg_id;
    m.gen = gen;
    m.pkt_index = pkt_index;
    ports_[port].acks.push_back(encode_tx_message(m));
}

void LoopbackDevice::clock_rising_at_bit6()
{
    for (int p = 0; p < 2; p++)
        ports_[p].tx->set_clock_pattern(0x78);
    host_tx_->set_clock_pattern(0x78);
}

void LoopbackDevice::message_done(int port, uint16_t msg_id, uint8_t gen, bool timed_out)
{
    if (timer_done_lost && timed_out)
        return;
    TxMessage m;
    m.kind = TxKind::MessageDone;
    m.msg_id = msg_id;
    m.gen = gen;
    m.timed_out = timed_out;
    ports_[port].acks.push_back(encode_tx_message(m));
}

void LoopbackDevice::post_refused(uint8_t context, uint16_t cookie)
{
    HostTransaction t;
    t.op = HostOp::PostRefused;
    t.context = context;
    t.cookie = cookie;
    queue(t);
}

void LoopbackDevice::post_credit(uint8_t context)
{
    HostTransaction t;
    t.op = HostOp::PostCredit;
    t.context = context;
    t.count = 1;
    queue(t);
}

void LoopbackDevice::overflow_empty(uint8_t context, uint16_t msg_id)
{
    HostTransaction t;
    t.op = HostOp::OverflowEmpty;
    t.context = context;
    t.msg_id = msg_id;
    queue(t);
}

}  // namespace tb
