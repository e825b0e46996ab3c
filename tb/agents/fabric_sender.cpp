// ----------------------------------------------------------------------------
// fabric_sender.cpp  Fabric port peer: packet sender and link decoder
// ----------------------------------------------------------------------------
#include "fabric_sender.h"

#include <algorithm>
#include <cstdio>

namespace tb {

constexpr int DATA_POOL = 0, HEADER_POOL = 1;
constexpr int POOL_SIZE[2] = {512, 64};
constexpr int MAX_OUTSTANDING = 127;
constexpr int COMMITTED_LAG = 16;

FabricSender::FabricSender(int port) : port_(port) {}

void FabricSender::error(const std::string& text)
{
    if (on_error)
        on_error("fab" + std::to_string(port_) + ": " + text);
}

// ============================================================================
// Transmit side
// ============================================================================

// Items are sent in order, except that one not yet due lets later ones pass
int FabricSender::eligible(double time) const
{
    for (size_t i = 0; i < queue_.size() && i < 32; i++)
        if (queue_[i].earliest <= time)
            return int(i);
    return -1;
}

void FabricSender::start_transmission(Transmission& t, bool first)
{
    Bytes body = t.item.packet.body();
    words_ = encode_link_packet(body, t.seq);
    word_at_ = 0;
    current_good_ = true;
    if (first && t.item.corrupt) {
        words_.back() ^= 1;
        current_good_ = false;
        stats.corrupt_sent++;
        stats.corrupt_crc++;
    }
    // Without its start word every data word and the end word fall outside
    // a packet, and each is a framing error
    if (first && t.item.malformed) {
        words_.erase(words_.begin());
        current_good_ = false;
        stats.corrupt_sent++;
        stats.framing_words += words_.size();
    }
    credits_[t.pool] -= t.flits;
    current_ = t;
    stats.packets++;
    stats.bytes += t.item.packet.payload.size();
}

uint64_t FabricSender::next_word(double time)
{
    last_time_ = time;
    stats.words++;
    if (!running_) {
        stats.train_words++;
        return FABRIC_TRAIN;
    }

    // Packet in progress
    if (word_at_ < words_.size()) {
        uint64_t word = words_[word_at_++];
        stats.packet_words++;
        if (word_at_ == words_.size()) {
            // Its last bit leaves seven bit periods after the word starts
            end_of_packet(time + word_period_ps);
            words_.clear();
            word_at_ = 0;
        }
        return word;
    }

    // Go-back-N resend first, then new packets
    bool wanted = false;
    if (resend_ < replay_.size()) {
        Transmission& t = replay_[resend_];
        wanted = true;
        if (credits_[t.pool] >= t.flits) {
            resend_++;
            stats.resends++;
            start_transmission(t, false);
        }
    } else if (int(replay_.size()) < MAX_OUTSTANDING && eligible(time) >= 0) {
        wanted = true;
        size_t pick = size_t(eligible(time));
        const SendItem& item = queue_[pick];
        Transmission t;
        t.item  = item;
        t.flits = item.packet.flits();
        t.pool  = item.packet.is_header() ? HEADER_POOL : DATA_POOL;
        if (credits_[t.pool] >= t.flits) {
            t.seq = next_seq_++;
            queue_.erase(queue_.begin() + long(pick));
            replay_.push_back(t);
            resend_ = replay_.size();
            start_transmission(replay_.back(), true);
        }
    }
    if (word_at_ < words_.size()) {
        stats.packet_words++;
        return words_[word_at_++];
    }
    if (wanted)
        stats.credit_stall_words++;
    stats.idle_words++;
    return fabric_word(FRAMING_CONTROL, 0);
}

// The device's receive rule, mirrored: commit a good packet with the expected
// sequence number, discard anything else and give its credits back
void FabricSender::end_of_packet(double time)
{
    bool commit = current_good_ && current_.seq == expected_;
    if (commit) {
        expected_++;
        stats.commits++;
        commits_since_training_++;
        if (!replay_.empty() && replay_.front().seq == current_.seq) {
            replay_.pop_front();
            if (resend_ > 0)
                resend_--;
        }
        if (on_commit)
            on_commit(port_, current_.item.packet, time, current_.item.message);
    } else {
        // The receiver returns no credit for a discarded packet, so the
        // sender takes its credits back (specification, section 3.4)
        stats.discards++;
        if (current_good_)
            stats.sequence_discards++;
        credits_[current_.pool] += current_.flits;
    }
}

// ============================================================================
// Receive side (device transmit link)
// ============================================================================

void FabricSender::retrain()
{
    stats.trainings++;
    running_ = false;
    credits_[0] = credits_[1] = 0;
    next_seq_ = 0;
    expected_ = 0;
    commits_since_training_ = 0;
    words_.clear();
    word_at_ = 0;
    for (auto it = replay_.rbegin(); it != replay_.rend(); ++it) {
        SendItem item = it->item;
        item.corrupt = item.malformed = false;
        queue_.push_front(item);
    }
    replay_.clear();
    resend_ = 0;
    have_first_ = false;
    if (on_retrain)
        on_retrain(port_);
}

void FabricSender::power_up()
{
    retrain();
    queue_.clear();
    tx_train_run_ = tx_live_run_ = 0;
    stats.commits = stats.corrupt_crc = stats.framing_words = stats.sequence_discards = 0;
    stats.retransmit_requests = stats.acks = stats.dones = 0;
    stats.header_credit = stats.data_credit = 0;
}

void FabricSender::on_tx_word(uint32_t word, double time)
{
    word &= 0x3FFF;
    if (word == FABRIC_TX_TRAIN) {
        stats.tx_train_words++;
        tx_live_run_ = 0;
        tx_train_run_++;
        // A port reset can cut a message after its first word
        have_first_ = false;
        if (running_ && tx_train_run_ >= 16)
            retrain();
        return;
    }
    tx_train_run_ = 0;
    tx_live_run_++;
    if (!running_ && tx_live_run_ >= 2) {
        running_ = true;
        first_run_word = stats.words;
    }

    // Two words a message, the first marked by bit 13
    if (word & 0x2000) {
        if (have_first_)
            stats.tx_framing_errors++;
        have_first_ = true;
        first_word_ = word & 0x1FFF;
        return;
    }
    if (!have_first_) {
        stats.tx_framing_errors++;
        return;
    }
    have_first_ = false;
    uint32_t bits = (first_word_ << 13) | (word & 0x1FFF);
    handle_message(decode_tx_message(bits), time);
}

void FabricSender::handle_message(const TxMessage& m, double time)
{
    switch (m.kind) {
    case TxKind::Idle:
        return;
    case TxKind::Ack:
        stats.acks++;
        break;
    case TxKind::MessageDone:
        stats.dones++;
        break;
    case TxKind::DataCredit:
    case TxKind::HeaderCredit: {
        int pool = m.kind == TxKind::HeaderCredit ? HEADER_POOL : DATA_POOL;
        if (m.flits == 0) {
            error("credit message granting zero flits");
            stats.credit_overflows++;
        }
        credits_[pool] += m.flits;
        (pool ? stats.header_credit : stats.data_credit) += m.flits;
        if (credits_[pool] > POOL_SIZE[pool]) {
            stats.credit_overflows++;
            error("credits exceed the " + std::string(pool ? "header" : "data") + " pool: " +
                  std::to_string(credits_[pool]));
        }
        // The last committed sequence is E - 1, 255 before the first commit,
        // and trails the mirror by no more than the packets on their way
        uint8_t last = uint8_t(expected_ - 1);
        int behind = uint8_t(last - m.seq);
        if (behind > COMMITTED_LAG) {
            stats.bad_committed_seq++;
            error("credit reports committed seq " + std::to_string(m.seq) + ", mirror's last commit " +
                  std::to_string(last));
        }
        break;
    }
    case TxKind::Retransmit: {
        stats.retransmit_requests++;
        int ahead = uint8_t(m.seq - expected_);
        if (m.seq == expected_) {
            if (resend_ > 0 && stats.words - last_goback_word_ > 64) {
                resend_ = 0;
                last_goback_word_ = stats.words;
            } else {
                stats.stale_requests++;
            }
        } else if (ahead > 0 && ahead < 128) {
            stats.bad_requests++;
            error("retransmit request for seq " + std::to_string(m.seq) + " ahead of expected " +
                  std::to_string(expected_));
        } else {
            stats.stale_requests++;
        }
        break;
    }
    case TxKind::Reserved:
        stats.tx_reserved++;
        error("reserved link control message");
        break;
    }
    if (on_message)
        on_message(port_, m, time);
}

}  // namespace tb

namespace tb {

// ============================================================================
// Message IDs from a small pool
// ============================================================================

// Generations behind at which a packet still reads as older, the difference
// of 16 (specification, section 5.2)
constexpr int OLDEST_BEHIND = 16;

// An ID more than this many messages ahead of the pool's least-used one is
// not taken, so that IDs held by timeouts catch up
constexpr int USE_SPREAD = 8;

void IdPool::configure(int first, int count, double expire)
{
    first_  = first & 8191;
    count_  = std::max(0, std::min(count, 8192 - first_));
    expire_ = expire;
    next_   = 0;
    uses_.assign(size_t(count_), 0);
}

int IdPool::take(const std::vector<uint8_t>& busy, const std::vector<uint8_t>& generation,
                 const std::function<int(uint16_t)>& in_flight)
{
    int best = -1;
    int least = *std::min_element(uses_.begin(), uses_.end());
    for (int k = 0; k < count_; k++) {
        int id = first_ + (next_ + k) % count_;
        if (busy[id] || in_flight(uint16_t(id)) > 0 || uses_[id - first_] > least + USE_SPREAD)
            continue;
        bool due = false;
        for (const Straggler& straggler : held_)
            due = due || (straggler.item.packet.header.msg_id == id && straggler.target == generation[id]);
        if (due)
            continue;
        if (best < 0 || uses_[id - first_] < uses_[best - first_])
            best = id;
    }
    if (best < 0)
        return -1;
    next_ = (best - first_ + 1) % count_;
    uses_[best - first_]++;
    return best;
}

int IdPool::plan(int message, const std::vector<FabricPacket>& packets, std::mt19937_64& random)
{
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    int count = int(packets.size());
    if (count < 2 || unit(random) >= expire_)
        return -1;

    // Half lose their header and expire unmatched, half a data packet
    int withheld = (random() & 1) ? 0 : 1 + int(random() % uint64_t(count - 1));
    int copy = int(random() % uint64_t(count - 1));
    if (withheld == 0 || copy >= withheld)
        copy++;
    Plan plan;
    plan.withheld.packet  = packets[size_t(withheld)];
    plan.withheld.message = message;
    plan.copy.packet      = packets[size_t(copy)];
    plan.copy.message     = message;
    plans_[message] = plan;
    return withheld;
}

int IdPool::withheld(int message) const
{
    auto found = plans_.find(message);
    return found == plans_.end() ? -1 : found->second.withheld.packet.header.pkt_index;
}

void IdPool::message_done(int message, bool timed_out, uint8_t generation)
{
    auto found = plans_.find(message);
    if (found == plans_.end())
        return;
    Plan plan = found->second;
    plans_.erase(found);
    if (!timed_out)
        return;

    // Lags taken in turn, so every one from 0 to the oldest comes up
    for (const SendItem* item : {&plan.withheld, &plan.copy}) {
        Straggler straggler;
        straggler.item   = *item;
        straggler.behind = lag_++ % (OLDEST_BEHIND + 1);
        straggler.target = uint8_t((generation + straggler.behind) & 31);
        held_.push_back(straggler);
    }
}

std::vector<Straggler> IdPool::due(const std::vector<uint8_t>& generation,
                                   const std::function<int(uint16_t)>& device_generation, bool flush)
{
    std::vector<Straggler> ready;
    for (auto it = held_.begin(); it != held_.end();) {
        uint16_t id = it->item.packet.header.msg_id;
        bool reached = flush || generation[id] == it->target;
        if (reached && device_generation(id) == generation[id]) {
            it->behind = (generation[id] - it->item.packet.header.gen) & 31;
            ready.push_back(*it);
            it = held_.erase(it);
        } else {
            ++it;
        }
    }
    return ready;
}

}  // namespace tb
