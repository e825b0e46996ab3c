// ----------------------------------------------------------------------------
// host_agent.cpp  Host bridge peer: command driver and transaction decoder
// ----------------------------------------------------------------------------
#include "host_agent.h"

#include <cmath>
#include <cstdio>

namespace tb {

constexpr uint64_t XOFF_SKID_WORDS = 40;

// The XOFF skid of the specification, section 6.4, in which a transaction may
// still start: host_rx cycles to deserialize and decode, host_tx cycles to
// cross and to pass the packer and serializer
constexpr int SKID_RECEIVE_CYCLES = 3 + 1;
constexpr int SKID_TRANSMIT_CYCLES = 3 + 4;
constexpr double HELD = 1e300;

HostAgent::HostAgent() {}

// A host transmit or core reset cuts the transaction on the wire, so a
// framing error is reported only when no training follows within 16 words
void HostAgent::error(const std::string& text)
{
    pending_errors_.push_back("host: " + text);
    pending_words_ = 0;
}

void HostAgent::flush_errors(bool report)
{
    if (report && on_error)
        for (const std::string& text : pending_errors_)
            on_error(text);
    pending_errors_.clear();
}

size_t HostAgent::pending_commands() const
{
    size_t count = commands_.size() + flow_.size() + (have_current_ ? 1 : 0);
    for (const auto& queue : posts_)
        count += queue.size();
    return count;
}

// ============================================================================
// Commands towards the device
// ============================================================================

void HostAgent::post(const PostFields& fields, std::function<void(double)> sent)
{
    Command command;
    command.words   = encode_post(fields);
    command.context = fields.context & 7;
    command.sent    = std::move(sent);
    command.not_before = hold_ ? HELD : -1;
    posts_[command.context].push_back(std::move(command));
}

void HostAgent::overflow_return(uint8_t context, uint64_t address, std::function<void(double)> sent)
{
    Command command;
    command.words = encode_overflow_return(context, address);
    command.sent  = std::move(sent);
    commands_.push_back(std::move(command));
}

void HostAgent::register_write(uint16_t address, uint32_t data, std::function<void(double)> sent)
{
    Command command;
    command.words = encode_register_write(address, data);
    command.sent  = std::move(sent);
    commands_.push_back(std::move(command));
}

void HostAgent::register_write_at(uint16_t address, uint32_t data, double not_before,
                                  std::function<void(double)> sent)
{
    Command command;
    command.words = encode_register_write(address, data);
    command.sent  = std::move(sent);
    command.not_before = not_before;
    commands_.push_back(std::move(command));
}

void HostAgent::abandon_read()
{
    if (!read_pending_)
        return;
    stats.abandoned_reads++;
    read_pending_ = false;
    read_done_ = nullptr;
}

uint64_t HostAgent::register_read(uint16_t address, std::function<void(uint32_t, double)> done,
                                  std::function<void(double)> sent)
{
    Command command;
    command.sent      = std::move(sent);
    command.words     = encode_register_read(address);
    command.is_read   = true;
    command.read_done = std::move(done);
    command.not_before = hold_ ? HELD : -1;
    command.serial    = next_serial_++;
    uint64_t serial   = command.serial;
    commands_.push_back(std::move(command));
    return serial;
}

void HostAgent::cancel_read(uint64_t serial)
{
    if (read_pending_ && read_serial_ == serial) {
        abandon_read();
        return;
    }
    for (auto it = commands_.begin(); it != commands_.end(); ++it)
        if (it->is_read && it->serial == serial) {
            commands_.erase(it);
            return;
        }
}

void HostAgent::raw_command(const std::vector<uint32_t>& words, std::function<void(double)> sent)
{
    Command command;
    command.words = words;
    command.sent  = std::move(sent);
    commands_.push_back(std::move(command));
}

void HostAgent::xoff()
{
    flow_.push_back(encode_simple(HostCommand::Xoff)[0]);
}

void HostAgent::xon()
{
    flow_.push_back(encode_simple(HostCommand::Xon)[0]);
}

void HostAgent::release_held(double time)
{
    for (Command& command : commands_)
        if (command.not_before == HELD)
            command.not_before = time;
    for (auto& queue : posts_)
        for (Command& command : queue)
            if (command.not_before == HELD)
                command.not_before = time;
}

// Registers and slot returns first, then posts of contexts holding credit in
// turn, each not before its release time
bool HostAgent::pick_command(double time)
{
    if (!commands_.empty()) {
        Command& head = commands_.front();
        if (!(head.is_read && read_pending_) && head.not_before <= time) {
            current_ = std::move(head);
            commands_.pop_front();
            return true;
        }
    }
    for (int k = 0; k < 8; k++) {
        int context = (post_turn_ + k) & 7;
        if (!posts_[context].empty() && credits_[context] > 0 && posts_[context].front().not_before <= time) {
            credits_[context]--;
            posted_since_up_[context] = true;
            current_ = std::move(posts_[context].front());
            posts_[context].pop_front();
            post_turn_ = (context + 1) & 7;
            stats.posts_sent++;
            return true;
        }
    }
    return false;
}

uint32_t HostAgent::next_rx_word(double time)
{
    stats.rx_words++;
    if (training_) {
        stats.rx_train_words++;
        return HOST_RX_TRAIN;
    }
    if (xoff_ && xoff_time_ < 0)
        xoff_time_ = time;

    // Flow control goes between commands
    if (!have_current_ && !flow_.empty()) {
        uint32_t word = flow_.front();
        flow_.pop_front();
        bool off = ((word >> 16) & 0xF) == uint32_t(HostCommand::Xoff);
        if (off) {
            stats.xoff_sent++;
            if (!xoff_) {
                xoff_ = true;
                xoff_time_ = time + word_period_ps;
                skid_words_ = 0;
                xoff_words_ = 0;
                start_reported_ = false;
                start_words_ = int(std::lround((SKID_RECEIVE_CYCLES * word_period_ps +
                                                SKID_TRANSMIT_CYCLES * tx_word_period_ps) / tx_word_period_ps));
            }
        } else {
            xoff_ = false;
        }
        return word;
    }
    if (!have_current_) {
        if (!pick_command(time)) {
            // A post that waits only for its credit stalls the link
            for (int context = 0; context < 8; context++)
                if (!posts_[context].empty() && credits_[context] == 0 && posts_[context].front().not_before <= time) {
                    stats.post_stall_words++;
                    break;
                }
            stats.rx_idle_words++;
            return encode_simple(HostCommand::Idle)[0];
        }
        have_current_ = true;
        word_at_ = 0;
    }
    uint32_t word = current_.words[word_at_++];
    if (word_at_ == current_.words.size()) {
        have_current_ = false;
        double end = time + word_period_ps;
        if (current_.is_read) {
            read_pending_ = true;
            read_serial_ = current_.serial;
            read_done_ = current_.read_done;
            read_words_ = current_.words;
            stats.register_reads++;
        } else if (current_.context >= 0) {
        } else if (((current_.words[0] >> 16) & 0xF) == uint32_t(HostCommand::OverflowReturn)) {
            stats.returns_sent++;
        } else {
            stats.register_writes++;
        }
        if (current_.sent)
            current_.sent(end);
    }
    return word;
}

// ============================================================================
// Transactions from the device
// ============================================================================

void HostAgent::link_down(double time)
{
    stats.cut_errors += pending_errors_.size();
    flush_errors(false);
    if (up_)
        stats.link_restarts++;
    up_ = false;
    training_ = true;
    partial_.clear();
    need_ = -1;
    // An abandoned read is asked again once the link is back
    if (read_pending_) {
        stats.abandoned_reads++;
        Command again;
        again.words = read_words_;
        again.is_read = true;
        again.read_done = read_done_;
        again.serial = read_serial_;
        commands_.push_front(std::move(again));
    }
    read_pending_ = false;
    if (have_current_) {
        have_current_ = false;
        if (current_.context >= 0)
            posts_[current_.context].push_front(current_);
        else
            commands_.push_front(current_);
    }
    for (int c = 0; c < 8; c++) {
        credits_[c] = 0;
        link_grant_[c] = 0;
        posted_since_up_[c] = false;
        excess_seen_[c] = false;
    }
    xoff_ = false;
    xoff_time_ = -1;
    if (on_link_down)
        on_link_down(time);
}

// The host trains from its first word again and waits for the device's
// training to end, with no credit and no back-pressure
void HostAgent::power_up(double time)
{
    link_down(time);
    up_ = false;
    training_ = true;
    train_run_ = 0;
    live_run_ = 0;
    flow_.clear();
}

void HostAgent::finish_transaction(double end)
{
    HostTransaction t;
    std::string why;
    if (!decode_host_transaction(partial_, t, why)) {
        stats.framing_errors++;
        error("undecodable transaction: " + why);
    } else {
        stats.transactions++;
        if (t.reserved_nonzero) {
            stats.reserved_errors++;
            error("reserved bits set in " + t.text());
        }
        switch (t.op) {
        case HostOp::Write:
            stats.writes++;
            stats.write_bytes += t.data.size();
            break;
        case HostOp::Completion:
            stats.completions++;
            break;
        case HostOp::RegisterData:
            stats.register_data++;
            if (!read_pending_) {
                error("register data without a read outstanding");
            } else {
                read_pending_ = false;
                if (read_done_)
                    read_done_(t.reg_data, end);
            }
            break;
        case HostOp::PostRefused:
            stats.posts_refused++;
            break;
        case HostOp::PostCredit:
            stats.post_credits += t.count;
            credits_[t.context] += t.count;
            if (!posted_since_up_[t.context])
                link_grant_[t.context] += t.count;
            // Reported once per context and link up, counted every time
            if (credits_[t.context] > CREDITS_PER_CONTEXT) {
                stats.credit_excess++;
                if (!excess_seen_[t.context])
                    error("post credits of context " + std::to_string(t.context) + " exceed " +
                          std::to_string(CREDITS_PER_CONTEXT) + " after a grant of " + std::to_string(t.count));
                excess_seen_[t.context] = true;
            }
            break;
        case HostOp::OverflowEmpty:
            stats.overflow_empty++;
            break;
        }
        if (on_transaction)
            on_transaction(t, partial_start_, end);
    }
    partial_.clear();
    need_ = -1;
}

void HostAgent::on_tx_word(const uint8_t* symbols, double time)
{
    stats.tx_words++;
    bool train = true;
    for (int lane = 0; lane < 12; lane++)
        train = train && symbols[lane] == TRAIN_SYMBOL;
    if (on_word)
        on_word(time, train, symbols);
    if (train) {
        stats.tx_train_words++;
        live_run_ = 0;

        // The host drops a transaction that training words cut
        if (!partial_.empty()) {
            stats.cut_transactions++;
            partial_.clear();
            need_ = -1;
        }
        if (++train_run_ >= 4 && (up_ || !training_))
            link_down(time);
        return;
    }
    train_run_ = 0;
    if (!pending_errors_.empty() && ++pending_words_ > 16)
        flush_errors(true);
    if (++live_run_ >= 1 && training_) {
        training_ = false;
        up_ = true;
        up_time = time;
    }
    if (!up_)
        return;

    std::array<uint8_t, 12> lanes;
    for (int lane = 0; lane < 12; lane++)
        lanes[lane] = symbols[lane];
    HostWord word = unpack_host_word(lanes);
    double end = time + word_period_ps;

    // Back-pressure: only idle words once the skid is used
    if (xoff_ && xoff_time_ >= 0 && time >= xoff_time_ && word.framing != 15) {
        skid_words_++;
        if (skid_words_ > stats.max_skid_words)
            stats.max_skid_words = skid_words_;
        if (skid_words_ == XOFF_SKID_WORDS + 1) {
            stats.xoff_violations++;
            error("more than 40 busy words after XOFF");
        }
    }

    // No transaction may start after the skid until training words or XON.
    // Reported at once, because the training words that end the XOFF would
    // otherwise discard the error as one of a cut transaction.
    if (xoff_ && xoff_time_ >= 0 && time >= xoff_time_) {
        xoff_words_++;
        bool start = word.framing >= 1 && word.framing <= 10;
        if (start && int(xoff_words_) <= start_words_ && xoff_words_ > stats.last_start_word)
            stats.last_start_word = xoff_words_;
        if (start && int(xoff_words_) > start_words_) {
            stats.xoff_starts++;
            if (!start_reported_ && on_error) {
                char text[240];
                snprintf(text, sizeof text, "host: transaction started under XOFF, opcode %u in host word %llu after "
                         "the XOFF left the pins at %.3f us, where at most %d words may start one",
                         unsigned(word.bytes[word.framing - 1] >> 4), (unsigned long long)xoff_words_,
                         xoff_time_ / 1e6, start_words_);
                on_error(text);
            }
            start_reported_ = true;
        }
    }

    if (word.framing == 15) {
        stats.tx_idle_words++;
        for (uint8_t b : word.bytes)
            if (b)
                stats.framing_errors++;
        if (!partial_.empty()) {
            stats.framing_errors++;
            error("idle word inside a transaction");
            partial_.clear();
            need_ = -1;
        }
        return;
    }
    stats.tx_busy_words++;
    if (word.framing > 10) {
        stats.framing_errors++;
        error("reserved framing value " + std::to_string(word.framing));
        return;
    }
    int start = word.framing == 0 ? 10 : word.framing - 1;
    for (int i = 0; i < 10; i++) {
        uint8_t b = word.bytes[i];
        if (i == start) {
            if (!partial_.empty()) {
                stats.framing_errors++;
                error("transaction cut by the next start");
                partial_.clear();
            }
            partial_.push_back(b);
            partial_start_ = time;
            need_ = -1;
            stats.tx_transaction_bytes++;
            continue;
        }
        if (partial_.empty()) {
            stats.tx_filler_bytes++;
            if (b) {
                stats.framing_errors++;
                error("nonzero filler byte");
            }
            continue;
        }
        partial_.push_back(b);
        stats.tx_transaction_bytes++;
        if (partial_.size() == 2) {
            need_ = host_transaction_length(partial_.data());
            if (need_ < 0) {
                stats.framing_errors++;
                error("unknown opcode " + std::to_string(partial_[0] >> 4));
                partial_.clear();
                continue;
            }
        }
        if (need_ > 0 && int(partial_.size()) == need_)
            finish_transaction(end);
    }
}

}  // namespace tb
