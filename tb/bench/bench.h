// ----------------------------------------------------------------------------
// bench.h  Pin-level testbench: stimulus, monitors and checks
// ----------------------------------------------------------------------------
#pragma once
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "../agents/fabric_sender.h"
#include "../agents/host_agent.h"
#include "../agents/serdes.h"
#include "../model/ref_model.h"

namespace tb {

struct InputPins {
    bool     ref_clk       = false;
    bool     board_reset_n = false;
    bool     fab_rx_clk[2] = {false, false};
    uint8_t  fab_rx_data[2] = {0, 0};
    bool     host_rx_clk   = false;
    uint8_t  host_rx_data  = 0;
};

struct OutputPins {
    bool     fab_tx_clk[2]  = {false, false};
    uint8_t  fab_tx_data[2] = {0, 0};
    bool     host_tx_clk    = false;
    uint16_t host_tx_data   = 0;
    uint8_t  domain_resets  = 0;
};

// One scenario line
struct Action {
    int         line = 0;
    std::string timing;
    double      delay = 0;
    std::string command;
    std::vector<std::string> words;
    std::map<std::string, std::string> keys;
};

struct TrafficMessage {
    std::string name;
    uint16_t msg_id = 0;
    uint8_t  gen = 0, context = 0;
    uint16_t source = 0, tag = 0, length = 0;
    std::vector<FabricPacket> packets;
    std::vector<int> sends, acks;
    std::vector<double> last_send;
    std::vector<int> last_port;
    std::vector<int> commits;
    bool     done = false, timed_out = false, posted = false, released = false;
    double   post_sent = -1;
    double   header_commit = -1;
    double   first_host = -1;
    bool     latency_valid = true;
    int      generator = -1;
};

struct GeneratorParams {
    int    count = 0;
    std::vector<int> contexts{0};
    int    min_length = 0, max_length = 1024;
    int    ports = 2;
    double park = 0, duplicate = 0, corrupt = 0, malformed = 0, truncate = 0, wild = 0;
    double unexpected = 0;
    int    prepost = 0;
    int    window = 64;
    double rate = 1.0;
    bool   spread = true;
    double header_gap_ps = 2e6;
};

struct Generator {
    GeneratorParams params;
    int created = 0, released = 0;
    std::deque<int> ready;
    int in_post = 0;
    bool preposted = false;
    double next_release = 0;
};

// Headers aimed at their entry's expiry visit, from a calibrated sweep phase
struct ExpireMatch {
    int    stage = 0;
    int    context = 5, count = 40;
    double from_ps = -300e3, step_ps = 25e3;
    int    calibration = -1, calibration2 = -1, reference = -1;
    double completion_time = -1, completion_time2 = -1, header_latency = -1;
    double step_per_id = 0;
    std::vector<int> targets;
    double opened = -1;
};

struct Measurement {
    double start = -1, end = -1;
    uint64_t payload[2] = {0, 0}, packet_words[2] = {0, 0}, words[2] = {0, 0}, committed_words[2] = {0, 0};
    uint64_t host_busy = 0, host_words = 0, host_bytes = 0;
    uint64_t flits = 0, parked = 0, packets = 0;
    uint64_t post_stall = 0, posts = 0;
};

class Bench {
public:
    Bench();

    bool load(const std::string& path, std::string& error);
    void set_option(const std::string& key, const std::string& value);

    // Pin exchange with the device
    double next_time() const;
    void step(double time);
    const InputPins& pins() const { return pins_; }
    void observe(double time, const OutputPins& outputs);

    bool finished() const { return finished_; }
    double now() const { return now_; }
    double skew() const { return skew_ps_; }
    int report(FILE* out);

    std::string name = "unnamed";
    double limit_ps = 2e9;
    bool   verbose = false;
    int    failures = 0;
    uint64_t checks = 0;
    std::vector<std::string> failure_text;

    // Bad-input injection for the checker's own test
    std::string inject;
    bool injected_ = false;

    // Word access inside the harness for memory errors: a path below the
    // harness, a word index or -1 for a plain variable, read or write
    std::function<bool(const std::string& path, int index, uint64_t& value, bool write)> memory;

private:
    // Scenario
    bool parse_line(const std::string& line, int number, std::string& error);
    void run_actions();
    bool execute(Action& action);
    bool sync_reached();
    double parse_time(const std::string& text) const;
    uint64_t number(const Action& action, const std::string& key, uint64_t fallback) const;
    double real(const Action& action, const std::string& key, double fallback) const;
    std::vector<int> parse_list(const std::string& text, int count) const;

    // Memory errors
    bool inject_error(const Action& action);
    bool bank_word(const std::string& bank, int width, int id, std::vector<int>& bits, bool flip);
    bool park_entry(int slot, uint32_t& entry, bool write, bool& parity);
    std::vector<int> park_chain(int id);

    // Traffic
    int create_message(uint8_t context, int length, uint16_t source, uint16_t tag, const std::string& name,
                       int generator);
    Bytes payload_for(int message, int index, int length);
    void post_message(int message, const PostFields& post);
    void send_packets(int message, const std::vector<int>& indexes, int port, double earliest,
                      const std::set<int>& corrupt, const std::set<int>& malformed);
    void generator_tick(int index);
    void release_generated(Generator& generator, int message);
    void end_to_end_tick();
    void on_retrain(int port);
    int pick_port(int requested);

    // Monitors
    void on_commit(int port, const FabricPacket& packet, double time, int message);
    void on_tx_message(int port, const TxMessage& message, double time);
    void on_host_transaction(const HostTransaction& transaction, double start, double end);
    void fail(const std::string& text);
    void pass() { checks++; }

    // Final checks
    void final_checks();
    std::string data_source(const Bytes& data) const;
    bool expected_counter(const std::string& name, uint64_t& value) const;
    void check_messages();
    void check_acks();

    // Directed commands and their checks
    static bool directed_command(const std::string& command);
    bool execute_directed(Action& action);
    void send_oversized(Action& action);
    void send_refused_commands(Action& action);
    void read_alias(Action& action);
    void read_histogram(Action& action);
    void check_histograms();

    struct HistogramRead {
        int    line = 0;
        int    histogram = 0;
        std::vector<int> bins;
        std::vector<uint64_t> expected;
        bool   latency = false;
        double resolution_cycles = 1;
        int    shift = -1;
        std::map<int, uint32_t> values;
    };
    std::vector<HistogramRead> histogram_reads_;
    std::vector<std::pair<std::string, std::string>> directed_lines_;

    // Sources
    std::unique_ptr<LinkSerializer> fab_rx_[2];
    std::unique_ptr<LinkSerializer> host_rx_;
    std::unique_ptr<LinkDeserializer> fab_tx_[2];
    std::unique_ptr<LinkDeserializer> host_tx_;
    double ref_half_ps_ = 5000.0;
    double ref_next_ = 0;
    uint64_t ref_edges_ = 0;
    double reset_release_ps_ = 400e3;

    FabricSender sender_[2] = {FabricSender(0), FabricSender(1)};
    HostAgent host_;
    RefModel model_;
    InputPins pins_;
    double now_ = 0;
    double ppm_fab_[2] = {100, -100}, ppm_host_ = 50, ppm_ref_ = -50;
    double skew_ps_ = 0;
    double link_skew_ps_[3] = {0, 0, 0};
    std::mt19937_64 random_;
    uint64_t seed_ = 1;

    // Scenario state
    std::vector<Action> actions_;
    size_t cursor_ = 0;
    double base_time_ = 0;
    double action_due_ = 0;
    bool started_ = false;
    bool syncing_ = false;
    bool action_blocked_ = false;
    double sync_deadline_ = 0;
    double drain_ps_ = 20e3 * 1e3;
    double drain_until_ = -1;
    bool finished_ = false;
    bool final_reads_ = false;
    int final_reads_pending_ = 0;
    std::vector<std::pair<std::string, std::string>> counter_checks_;
    double backpressure_on_ = 0, backpressure_off_ = 0, backpressure_until_ = -1, backpressure_next_ = -1;
    bool relaxed_acks_ = false;
    double latency_budget_ps_ = -1;
    double complete_within_ps_ = -1;
    bool no_credit_stall_ = false;
    bool no_post_stall_ = false;
    double parked_share_ = -1;
    double min_payload_gbps_ = -1;
    int  post_credits_expected_ = -1;
    bool expect_no_park_ = false;
    double e2e_timeout_ps_ = 60e6;
    double next_e2e_ = 0;
    std::vector<double> loss_windows_;
    double uncertain_from_ = -1;

    // Domain resets seen in the device
    uint8_t resets_seen_ = 0;
    double  reset_written_ = -1;
    int     reset_domain_ = -1;
    uint8_t reset_pulses_[6] = {};
    uint8_t soft_seen_ = 0;
    double  host_tx_reset_at_ = -1;
    uint64_t reset_words_ = 0;
    std::vector<std::string> reset_events_;
    double  reset_rise_[6] = {-1, -1, -1, -1, -1, -1};
    double  reset_fall_[6] = {-1, -1, -1, -1, -1, -1};
    double  reset_length_[6] = {-1, -1, -1, -1, -1, -1};

    // A register read and a post timed to the release of a domain reset
    struct FirstAccess {
        int    domain = -1;
        double offset_ps = 0;
        double rise = -1, fall = -1, released_for = -1, read_sent = -1, link_up = -1;
        bool   answered = false, after_link = false;
        uint64_t restarts = 0;
        std::string text;
    };
    std::vector<FirstAccess> first_access_;
    int first_pending_ = -1;
    std::vector<std::string> trace_lines_;
    void watch_resets(double time, uint8_t resets);

    ExpireMatch expire_;
    bool expire_active_ = false;
    void expire_match_tick();
    bool receive_check_ = false;
    int  receive_context_ = -1;
    int  receives_consumed_[8] = {};

    // Traffic state
    std::vector<TrafficMessage> messages_;
    std::map<std::string, int> named_;
    std::vector<Generator> generators_;
    IdPool pool_;
    std::vector<uint8_t> id_busy_;
    std::vector<uint8_t> id_gen_;
    int next_id_ = 0;
    std::map<uint32_t, int> active_;
    uint64_t buffer_serial_ = 0;
    uint16_t cookie_serial_ = 1;

    // Observed outputs
    struct Observed {
        std::map<uint64_t, std::pair<Bytes, double>> writes;
        bool completed = false;
        CompletionFields completion;
        double completion_time = 0;
        int dones = 0;
        int dones_port[2] = {0, 0};
        bool done_timed_out = false;
        int duplicate_writes = 0;
        int late_writes = 0;
    };
    std::map<uint64_t, Observed> observed_;
    std::map<uint16_t, std::deque<int>> host_open_;
    size_t model_seen_ = 0;
    std::map<PacketKey, int> acks_seen_[2];
    std::map<PacketKey, int> sends_;
    std::vector<std::pair<uint8_t, uint16_t>> refused_seen_, empty_seen_;
    uint64_t unknown_writes_ = 0;

    // Figures
    double last_xon_ = -1;
    double max_latency_ps_ = 0;
    int    worst_latency_id_ = -1;
    double worst_latency_at_ = 0;
    uint64_t latency_samples_ = 0;
    double latency_sum_ps_ = 0;
    Measurement measure_;
    bool measuring_ = false;
    uint64_t stall_words_start_[2] = {0, 0};
    std::map<std::string, uint32_t> register_values_;

    // ------------------------------------------------------------------------
    // Soft resets timed to a commit, kept host transactions, message dones
    // and the host link state
    // ------------------------------------------------------------------------

    struct ResetTrigger {
        uint32_t mask = 0;
        int      message = -1;
        double   delay_ps = 0;
        int      line = 0;
    };
    std::vector<ResetTrigger> reset_triggers_;
    uint32_t reset_mask_ = 0;
    double   reset_mask_written_ = -1;
    std::set<uint32_t> dones_received_;
    std::map<uint32_t, double> done_time_;
    std::vector<double> ports_down_;
    bool     both_down_ = false;
    std::map<uint32_t, int> completions_seen_;
    bool     kept_check_ = false;

    struct DoneWait {
        int    message = -1;
        double within_ps = 0, ports_up = -1;
        bool   active = false;
    };
    DoneWait done_wait_;

    struct UpPulse {
        double delay_ps = 0, offset_ps = 0, armed = -1, at = -1;
        int    pulses = 0;
        bool   active = false;
    };
    UpPulse up_pulse_;
    double pulse_at_ = -1;

    struct LinkCheck {
        double within_ps = 0, up = -1;
        uint64_t restarts = 0;
        bool   active = false, asked = false, answered = false;
        int    line = 0;
    };
    LinkCheck link_check_;
    int link_checks_ = 0, link_check_failures_ = 0;

    // A board reset in operation and the link session after it
    struct BoardReset {
        double within_ps = 0, asserted = -1, release = -1, ready = -1;
        uint64_t train_words = 0;
        bool   active = false;
        int    line = 0;
    };
    BoardReset board_reset_;
    std::vector<std::string> board_lines_;

    // Register reads that must be answered within a given time
    struct ReadWait {
        std::string label;
        uint64_t serial = 0;
        double issued = -1, sent = -1, answered = -1, within_ps = 0;
        bool   expired = false;
        int    line = 0;
    };
    std::vector<ReadWait> read_waits_;

    bool soft_reset_command(Action& action);
    void write_soft_reset(uint32_t mask, double not_before);
    void soft_reset_written(double time, uint32_t mask);
    void trigger_on_commit(const FabricPacket& packet, double time, int message);
    bool done_within_command(Action& action);
    bool up_pulse_command(Action& action);
    void up_pulse_tick(double time);
    void watch_ports(double time);
    bool link_check_command(Action& action);
    bool board_reset_command(Action& action);
    void board_reset_agents(double time);
    void check_read_waits();
    void note_done(uint16_t msg_id, uint8_t gen);
    void note_completion(const CompletionFields& completion);
    void check_kept_transactions();
    void report_kept_transactions(FILE* out);
};

}  // namespace tb
