// ----------------------------------------------------------------------------
// ref_model.h  Transaction-level reference model of receive steering
// ----------------------------------------------------------------------------
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "../common/formats.h"

namespace tb {

enum class EntryState { Free, OpenUnmatched, Matching, OpenMatched, Done, TimedOut };
const char* state_name(EntryState state);

struct ModelConfig {
    double core_period_ps  = 1e6 / 75.0;
    int    sweep_cycles    = 8192;
    int    timeout_epochs  = 92;
    int    ring_capacity   = 512;
    int    park_slots      = 16384;
    double timer_guard_ps  = 10e6;
    bool   exact_sweep     = false;
    double sweep_origin_ps = 0;
    double match_delay_ps  = 0;
    double match_guard_ps  = 3e6;
    double order_window_ps = 20e6;
};

// One generation of one message ID, as the host must see it
struct MessageRecord {
    uint16_t msg_id  = 0;
    uint8_t  gen     = 0;
    uint8_t  context = 0;
    uint64_t serial  = 0;
    bool     ambiguous = false;
    std::string why;
    std::map<uint64_t, Bytes> writes;
    std::map<uint32_t, Bytes> payloads;
    uint64_t base = 0;
    bool     has_base = false;
    bool     completed = false;
    CompletionFields completion;
    double   first_time      = 0;
    double   completion_time = 0;
    int      message_done    = 0;
    bool     done_timed_out  = false;
    bool     done_both       = false;
    int      header_drops    = 0;
    double   expiry_low = -1, expiry_high = -1;
};

// Memory errors the bench injects (Receive-Steering Image Interface, section 6.2)
enum class MemoryError { TableSingle, TableDouble, BitmapSingle, BitmapDouble, TimerSingle, TimerDouble,
                         WrittenCleared, NextToItself, SramSingle, SramDouble, SourceTag, SourceTagEven, NextBroken,
                         TimerActive };

struct ModelCounters {
    uint64_t accepted = 0, duplicates = 0, stragglers = 0, stale = 0, parked = 0,
             replayed = 0, park_drops = 0, header_drops = 0, unexpected = 0, matched = 0,
             timeouts = 0, unmatched_timeouts = 0, protocol_errors = 0, posts = 0,
             posts_refused = 0, completions = 0, writes = 0, write_bytes = 0,
             truncated = 0, returns_refused = 0, timeouts_matching = 0;
    uint64_t table_corrected = 0, table_uncorrectable = 0, bitmap_corrected = 0, bitmap_uncorrectable = 0,
             timer_parity = 0, sram_corrected = 0, sram_uncorrectable = 0, replay_skipped = 0,
             dropped_uncorrectable = 0, parked_freed = 0, source_tag_errors = 0, next_errors = 0,
             next_released = 0;
    // Parked packets that steer may have issued after their header instead
    uint64_t parked_order_free = 0;
    uint64_t context_posts[8] = {}, context_refused[8] = {}, context_matched[8] = {},
             context_unexpected[8] = {}, context_empty[8] = {}, context_returns_refused[8] = {};
};

using PacketKey = uint32_t;
inline PacketKey packet_key(uint16_t msg_id, uint8_t gen, uint8_t pkt_index)
{
    return (uint32_t(msg_id) << 11) | (uint32_t(gen & 0x1F) << 6) | (pkt_index & 0x3F);
}

// A packet of a timed-out message sent on purpose, to be matched to a discard
struct StragglerRecord {
    PacketKey  key = 0;
    int        record = -1;
    int        port = 0;
    int        behind = 0;
    double     sent = 0, committed = -1, acknowledged = -1;
    int        outcome = -1;
    int        found_behind = -1;
    EntryState state = EntryState::Free;
};

// Optional stream of every output in the order the model produces it
struct ModelSink {
    virtual ~ModelSink() {}
    virtual void write(uint8_t, uint16_t, uint64_t, const Bytes&) {}
    virtual void completion(const CompletionFields&) {}
    virtual void ack(int, uint16_t, uint8_t, uint8_t) {}
    virtual void message_done(int, uint16_t, uint8_t, bool) {}
    virtual void post_refused(uint8_t, uint16_t) {}
    virtual void post_credit(uint8_t) {}
    virtual void overflow_empty(uint8_t, uint16_t) {}
};

class RefModel {
public:
    explicit RefModel(const ModelConfig& config = ModelConfig());

    // Inputs in time order (ps)
    void advance(double time);
    void post(double time, const PostFields& post);
    void overflow_return(double time, uint8_t context, uint64_t address);
    void packet(double time, int port, const FabricPacket& packet);
    void set_timeout(double time, int epochs);
    void set_overflow_capacity(double time, int context, int capacity);
    void reset_all(double time);
    void set_slot_limit(double time, int slots);
    void receives_uncertain(double from, double to);
    void memory_error(double time, MemoryError error, uint16_t msg_id, uint32_t detail = 0);
    void host_stopped(double time, bool stopped);
    void observed_expiry(double time, uint16_t msg_id, uint8_t gen);

    // Soak: generation laps of an ID pool, stragglers and late writes
    void soak_pool(int first, int count, int laps);
    void straggler_sent(double time, int port, const FabricPacket& packet, int behind);
    int  stragglers_waiting(uint16_t msg_id) const;
    int  generation(uint16_t msg_id) const;
    void observed_ack(double time, int port, uint16_t msg_id, uint8_t gen, uint8_t index);
    void host_write(double time, uint16_t msg_id, uint64_t address, const Bytes& data);
    void host_completion(double time, const CompletionFields& completion);
    std::vector<std::string> soak_check() const;
    std::vector<std::pair<std::string, std::string>> soak_report() const;

    // Expected outputs
    std::vector<MessageRecord> records;
    std::map<PacketKey, int> acks[2];
    std::array<int, 8> post_credits{};
    std::vector<std::pair<uint8_t, uint16_t>> posts_refused;
    std::vector<std::pair<uint8_t, uint16_t>> overflow_empty;
    std::array<int, 8> returns_refused{};
    ModelCounters counters;
    std::vector<std::string> notes;
    std::vector<std::string> failures;
    std::vector<StragglerRecord> stragglers;
    ModelSink* sink = nullptr;

    const ModelConfig& config() const { return config_; }
    double epoch_ps() const { return config_.sweep_cycles * config_.core_period_ps; }
    EntryState state(uint16_t msg_id) const { return entries_[msg_id].state; }
    int live_receives(int context) const { return int(rings_[context].size()); }
    int overflow_slots(int context) const { return int(overflow_[context].size()); }
    int parked_now() const { return parked_total_; }

private:
    struct Receive {
        PostFields fields;
        double     time = 0;
        bool       uncertain = false;
    };
    struct Slot {
        uint64_t address = 0;
        uint16_t index   = 0;
        double   time    = 0;
    };
    struct Entry {
        EntryState state = EntryState::Free;
        uint8_t  gen = 0, context = 0, pkt_count = 0, written = 0;
        bool     unexpected = false, truncated = false;
        uint64_t address = 0;
        uint32_t limit = 0, bytes_written = 0;
        uint16_t cookie = 0, source = 0, tag = 0;
        uint64_t bitmap = 0;
        std::vector<FabricPacket> parked;
        double   start = 0;
        int      record = -1;
        int      last_port = 0;
        uint16_t id = 0;
        int      uncorrectable = 0;
        uint32_t source_tag_flip = 0;
        bool     source_tag_seen = false;
        double   forced_expiry = -1;
        std::vector<int> parked_error;
        std::vector<double> parked_time;
    };

    bool well_formed(const FabricPacket& packet) const;
    void expire_due(double time);
    void expire(uint16_t msg_id, double time);
    void open_entry(Entry& entry, const FabricPacket& packet, double time);
    void header(Entry& entry, int port, const FabricPacket& packet, double time);
    void deliver(Entry& entry, const FabricPacket& packet);
    void check_done(Entry& entry, double time);
    void finish(Entry& entry, double time, bool timed_out);
    void ack(int port, const FabricPacket& packet);
    void mark_ambiguous(Entry& entry, const std::string& why);
    void mark_recent_overflow(int context, double time);
    void check_timer_window(Entry& entry, double time);
    double expiry_nominal(const Entry& entry) const;
    void expired_match(Entry& entry, int port, const FabricPacket& packet, double time);
    bool order_free(double parked, double header) const;
    void count_release(int error);

    ModelConfig config_;
    std::vector<Entry> entries_;
    std::deque<Receive> rings_[8];
    std::deque<Slot> overflow_[8];
    int overflow_capacity_[8] = {};
    int overflow_fill_[8] = {};
    double last_post_[8] = {};
    double last_return_[8] = {};
    std::deque<std::pair<double, int>> overflow_users_[8];
    std::multimap<double, uint16_t> timers_;
    std::map<uint16_t, int> orphan_records_;
    int sram_armed_ = 0;
    int parked_total_ = 0;
    double now_ = 0;
    std::vector<std::pair<double, double>> host_stops_;

    // Soak
    void straggler_commit(int index, double time, int port, const Entry& entry, const FabricPacket& packet);
    int pool_first_ = 0, pool_count_ = 0, pool_laps_ = 0;
    std::map<uint16_t, std::array<int, 32>> generation_uses_;
    std::map<uint16_t, std::vector<int>> records_by_id_;
    std::map<PacketKey, std::deque<int>> straggler_waiting_;
    std::multimap<PacketKey, int> straggler_keys_;
    std::map<uint16_t, int> waiting_by_id_;
    std::map<int, double> closed_;
    uint64_t writes_compared_ = 0, late_writes_ = 0;
};

}  // namespace tb
