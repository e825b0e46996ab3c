// ----------------------------------------------------------------------------
// host_agent.h  Host bridge peer: command driver and transaction decoder
// ----------------------------------------------------------------------------
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "../common/formats.h"

namespace tb {

struct HostStats {
    uint64_t rx_words = 0, rx_train_words = 0, rx_idle_words = 0, tx_words = 0,
             tx_train_words = 0, tx_idle_words = 0, tx_busy_words = 0, tx_transaction_bytes = 0,
             tx_filler_bytes = 0, transactions = 0, writes = 0, write_bytes = 0, completions = 0,
             register_data = 0, posts_refused = 0, post_credits = 0, overflow_empty = 0,
             framing_errors = 0, reserved_errors = 0, xoff_violations = 0, max_skid_words = 0,
             link_restarts = 0, posts_sent = 0, returns_sent = 0, register_writes = 0,
             register_reads = 0, credit_excess = 0, xoff_sent = 0, abandoned_reads = 0,
             cut_errors = 0, post_stall_words = 0, cut_transactions = 0, xoff_starts = 0,
             last_start_word = 0;
};

class HostAgent {
public:
    HostAgent();

    // Host receive word clock (towards the device)
    uint32_t next_rx_word(double time);

    // Host transmit words from the deserializer
    void on_tx_word(const uint8_t* symbols, double time);

    // Commands
    void post(const PostFields& post, std::function<void(double)> sent = nullptr);
    void overflow_return(uint8_t context, uint64_t address, std::function<void(double)> sent = nullptr);
    void register_write(uint16_t address, uint32_t data, std::function<void(double)> sent = nullptr);
    // Returns the read's serial number for cancel_read
    uint64_t register_read(uint16_t address, std::function<void(uint32_t, double)> done,
                           std::function<void(double)> sent = nullptr);

    // The read is taken off the queue, or abandoned if it is outstanding
    void cancel_read(uint64_t serial);

    // A register write that leaves the host no earlier than the given time
    void register_write_at(uint16_t address, uint32_t data, double not_before,
                           std::function<void(double)> sent = nullptr);

    // The outstanding register read is given up, its data never expected
    void abandon_read();

    // A board reset: the link goes down and trains again as at power-up
    void power_up(double time);

    // Commands queued from now on wait until release_held gives their time
    void hold_next(bool hold) { hold_ = hold; }
    void release_held(double time);
    void xoff();
    void xon();

    // Words sent as they are, for commands the device must refuse
    void raw_command(const std::vector<uint32_t>& words, std::function<void(double)> sent = nullptr);

    bool link_up() const { return up_; }
    bool xoff_active() const { return xoff_; }
    int credits(int context) const { return credits_[context]; }
    int link_grant(int context) const { return link_grant_[context]; }
    size_t pending_posts(int context) const { return posts_[context].size(); }
    size_t pending_commands() const;
    bool read_outstanding() const { return read_pending_; }

    std::function<void(const HostTransaction&, double start, double end)> on_transaction;
    std::function<void(const std::string&)> on_error;
    std::function<void(double)> on_link_down;
    std::function<void(double, bool, const uint8_t*)> on_word;

    HostStats stats;
    double word_period_ps = 7e6 / 600.0;
    double tx_word_period_ps = 7e6 / 600.0;

    // Post credits per context (specification, section 7.2)
    static constexpr int CREDITS_PER_CONTEXT = 16;
    double up_time = -1;

private:
    struct Command {
        std::vector<uint32_t> words;
        int context = -1;
        bool is_read = false;
        std::function<void(double)> sent;
        std::function<void(uint32_t, double)> read_done;
        double not_before = -1;
        uint64_t serial = 0;
    };

    void error(const std::string& text);
    void flush_errors(bool report);
    std::vector<std::string> pending_errors_;
    int pending_words_ = 0;
    void word_end(double time);
    void finish_transaction(double end);
    void link_down(double time);
    bool pick_command(double time);
    bool hold_ = false;

    // Transmit towards the device
    std::deque<Command> commands_;
    std::deque<Command> posts_[8];
    std::deque<uint32_t> flow_;
    Command current_;
    size_t word_at_ = 0;
    bool have_current_ = false;
    int credits_[8] = {};
    int link_grant_[8] = {};
    bool posted_since_up_[8] = {};
    bool excess_seen_[8] = {};
    int post_turn_ = 0;
    bool read_pending_ = false;
    uint64_t read_serial_ = 0, next_serial_ = 1;
    std::function<void(uint32_t, double)> read_done_;
    std::vector<uint32_t> read_words_;
    bool xoff_ = false;
    double xoff_time_ = -1;
    uint64_t skid_words_ = 0;
    uint64_t xoff_words_ = 0;
    int start_words_ = 0;
    bool start_reported_ = false;
    bool up_ = false;
    bool training_ = true;

    // Receive from the device
    int train_run_ = 0, live_run_ = 0;
    Bytes partial_;
    int need_ = -1;
    double partial_start_ = 0;
};

}  // namespace tb
