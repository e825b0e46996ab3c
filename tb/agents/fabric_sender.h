// ----------------------------------------------------------------------------
// fabric_sender.h  Fabric port peer: packet sender and link decoder
// ----------------------------------------------------------------------------
#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "../common/formats.h"

namespace tb {

struct SendItem {
    FabricPacket packet;
    double earliest  = 0;
    bool   corrupt   = false;
    bool   malformed = false;
    int    message   = -1;
};

struct SenderStats {
    uint64_t words = 0, idle_words = 0, train_words = 0, packet_words = 0, credit_stall_words = 0,
             packets = 0, resends = 0, corrupt_crc = 0, commits = 0, discards = 0, corrupt_sent = 0,
             retransmit_requests = 0, stale_requests = 0, bad_requests = 0, credit_overflows = 0,
             tx_framing_errors = 0, tx_reserved = 0, trainings = 0, acks = 0, dones = 0,
             data_credit = 0, header_credit = 0, bad_committed_seq = 0, bytes = 0,
             tx_train_words = 0, framing_words = 0, sequence_discards = 0;
};

class FabricSender {
public:
    explicit FabricSender(int port);

    // Our word clock towards the device
    uint64_t next_word(double time);

    // Words decoded from the device's transmit link
    void on_tx_word(uint32_t word, double time);

    // The device's forwarded clock stopped, so its link half is in reset
    void clock_lost() { if (running_) retrain(); }

    // A board reset: training again, nothing queued, and the counts that the
    // device's registers mirror from zero
    void power_up();

    void enqueue(const SendItem& item) { queue_.push_back(item); }
    void enqueue_front(const SendItem& item) { queue_.push_front(item); }
    size_t queued() const { return queue_.size(); }
    bool running() const { return running_; }
    bool idle() const { return queue_.empty() && replay_.empty() && words_.empty(); }

    std::function<void(int port, const FabricPacket& packet, double time, int message)> on_commit;
    std::function<void(int port, const TxMessage& message, double time)> on_message;
    std::function<void(const std::string& text)> on_error;
    std::function<void(int port)> on_retrain;

    SenderStats stats;
    int data_credits() const { return credits_[0]; }
    int header_credits() const { return credits_[1]; }
    uint64_t first_run_word = 0;
    double word_period_ps = 7e6 / 600.0;

private:
    struct Transmission {
        SendItem item;
        uint8_t  seq   = 0;
        int      flits = 0;
        int      pool  = 0;
    };

    int eligible(double time) const;
    void start_transmission(Transmission& transmission, bool first);
    void end_of_packet(double time);
    void retrain();
    void handle_message(const TxMessage& message, double time);
    void error(const std::string& text);

    int port_;
    bool running_ = false;
    int tx_train_run_ = 0, tx_live_run_ = 0;
    bool have_first_ = false;
    uint32_t first_word_ = 0;

    std::deque<SendItem> queue_;
    std::deque<Transmission> replay_;
    size_t resend_ = 0;
    uint64_t last_goback_word_ = 0;
    std::vector<uint64_t> words_;
    size_t word_at_ = 0;
    Transmission current_;
    bool current_good_ = true;

    int credits_[2] = {0, 0};
    uint8_t next_seq_ = 0;
    uint8_t expected_ = 0;
    uint64_t commits_since_training_ = 0;
    double last_time_ = 0;
};

// ============================================================================
// Message IDs from a small pool
// ============================================================================

// A packet of a timed-out message, held until its ID has moved on by the
// given number of generations
struct Straggler {
    SendItem item;
    int      behind = 0;
    uint8_t  target = 0;
};

class IdPool {
public:
    void configure(int first, int count, double expire);
    bool active() const { return count_ > 0; }
    int first() const { return first_; }
    int count() const { return count_; }

    // The least-used free ID, or -1. An ID stays out while one of its
    // stragglers is due or on its way to the device.
    int take(const std::vector<uint8_t>& busy, const std::vector<uint8_t>& generation,
             const std::function<int(uint16_t)>& in_flight);

    // Whether a new message is left to time out, and the packet it withholds
    int plan(int message, const std::vector<FabricPacket>& packets, std::mt19937_64& random);
    int withheld(int message) const;

    // A timed-out message's withheld packet and a copy of one it sent
    void message_done(int message, bool timed_out, uint8_t generation);

    // Stragglers whose ID has reached its target generation in the device,
    // or all of them once no new message will come
    std::vector<Straggler> due(const std::vector<uint8_t>& generation,
                               const std::function<int(uint16_t)>& device_generation, bool flush);
    bool pending() const { return !held_.empty(); }

private:
    struct Plan {
        SendItem withheld, copy;
    };

    int first_ = 0, count_ = 0;
    double expire_ = 0;
    int next_ = 0;
    int lag_ = 0;
    std::vector<int> uses_;
    std::map<int, Plan> plans_;
    std::vector<Straggler> held_;
};

}  // namespace tb
