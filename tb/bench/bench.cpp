// ----------------------------------------------------------------------------
// bench.cpp  Pin-level testbench: stimulus, monitors and checks
// ----------------------------------------------------------------------------
#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "registers.h"

#include <memory>

namespace tb {

constexpr double US = 1e6;
constexpr double POST_GUARD_PS = 4e6;
constexpr double HOUSEKEEPING_PS = 100e3;
constexpr double LINE_WORDS_PER_S = 600e6 / 7;

Bench::Bench() : id_busy_(8192, 0), id_gen_(8192, 31)
{
    for (int p = 0; p < 2; p++) {
        sender_[p].on_commit = [this](int port, const FabricPacket& packet, double time, int message) {
            on_commit(port, packet, time, message);
        };
        sender_[p].on_message = [this](int port, const TxMessage& message, double time) {
            on_tx_message(port, message, time);
        };
        sender_[p].on_error = [this](const std::string& text) { fail(text); };
        sender_[p].on_retrain = [this](int port) { on_retrain(port); };
    }
    host_.on_transaction = [this](const HostTransaction& t, double start, double end) {
        on_host_transaction(t, start, end);
    };
    host_.on_error = [this](const std::string& text) { fail(text); };
    host_.on_word = [this](double time, bool train, const uint8_t* symbols) {
        // Host transmit pins carry training while host_tx is in reset,
        // allowing the serializer's pipeline of a few words
        if ((resets_seen_ & 0x04) && host_tx_reset_at_ >= 0 && time > host_tx_reset_at_ + 8 * host_.word_period_ps &&
            !train) {
            if (++reset_words_ <= 1) {
                std::array<uint8_t, 12> lanes;
                std::copy(symbols, symbols + 12, lanes.begin());
                HostWord word = unpack_host_word(lanes);
                char text[160];
                snprintf(text, sizeof text, "host transmit word f=%u b0..b3 %02x %02x %02x %02x while host_tx is in reset "
                         "(%.0f ns after it was asserted)", word.framing, word.bytes[0], word.bytes[1], word.bytes[2],
                         word.bytes[3], (time - host_tx_reset_at_) / 1e3);
                fail(text);
            }
        }
    };
    host_.on_link_down = [this](double time) {
        if (uncertain_from_ < 0)
            uncertain_from_ = time - 10 * US;
        // Back-pressure ends with the link, without an XON
        model_.host_stopped(time, false);
    };
}

void Bench::fail(const std::string& text)
{
    failures++;
    char stamp[64];
    snprintf(stamp, sizeof stamp, "%.3f us ", now_ / US);
    if (failure_text.size() < 200)
        failure_text.push_back(stamp + text);
    if (verbose)
        fprintf(stderr, "FAIL %s%s\n", stamp, text.c_str());
}

// ============================================================================
// Scenario parsing
// ============================================================================

double Bench::parse_time(const std::string& text) const
{
    char* end = nullptr;
    double value = strtod(text.c_str(), &end);
    std::string unit = end ? end : "";
    if (unit == "ps") return value;
    if (unit == "ns") return value * 1e3;
    if (unit == "us") return value * 1e6;
    if (unit == "ms") return value * 1e9;
    return -1;
}

static uint64_t parse_number(const std::string& text)
{
    return strtoull(text.c_str(), nullptr, 0);
}

uint64_t Bench::number(const Action& action, const std::string& key, uint64_t fallback) const
{
    auto found = action.keys.find(key);
    return found == action.keys.end() ? fallback : parse_number(found->second);
}

double Bench::real(const Action& action, const std::string& key, double fallback) const
{
    auto found = action.keys.find(key);
    return found == action.keys.end() ? fallback : strtod(found->second.c_str(), nullptr);
}

// Lists such as 0,2-5,7 or all, data and rest
std::vector<int> Bench::parse_list(const std::string& text, int count) const
{
    std::vector<int> list;
    if (text == "all" || text == "data") {
        for (int i = text == "data" ? 1 : 0; i < count; i++)
            list.push_back(i);
        return list;
    }
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ',')) {
        size_t dash = item.find('-');
        if (dash == std::string::npos) {
            list.push_back(int(parse_number(item)));
        } else {
            int low = int(parse_number(item.substr(0, dash)));
            int high = int(parse_number(item.substr(dash + 1)));
            for (int i = low; i <= high; i++)
                list.push_back(i);
        }
    }
    return list;
}

bool Bench::load(const std::string& path, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        if (line.find_first_not_of(" \t\r") == std::string::npos)
            continue;
        if (!parse_line(line, number, error)) {
            error = path + ":" + std::to_string(number) + ": " + error;
            return false;
        }
    }
    return true;
}

void Bench::set_option(const std::string& key, const std::string& value)
{
    if (key == "seed")
        seed_ = parse_number(value);
    else if (key == "inject")
        inject = value;
    else if (key == "limit")
        limit_ps = parse_time(value);
    else if (key == "skew") {
        skew_ps_ = parse_time(value);
        for (int link = 0; link < 3; link++)
            link_skew_ps_[link] = skew_ps_;
    }
}

bool Bench::parse_line(const std::string& line, int number, std::string& error)
{
    std::stringstream stream(line);
    std::vector<std::string> tokens;
    std::string token;
    while (stream >> token)
        tokens.push_back(token);

    Action action;
    action.line = number;
    size_t at = 0;
    if (tokens[0] == "at" || tokens[0] == "after") {
        if (tokens.size() < 3) {
            error = "time and command expected";
            return false;
        }
        action.timing = tokens[0];
        action.delay  = parse_time(tokens[1]);
        if (action.delay < 0) {
            error = "bad time " + tokens[1];
            return false;
        }
        at = 2;
    }
    action.command = tokens[at++];
    for (; at < tokens.size(); at++) {
        size_t equals = tokens[at].find('=');
        if (equals == std::string::npos)
            action.words.push_back(tokens[at]);
        else
            action.keys[tokens[at].substr(0, equals)] = tokens[at].substr(equals + 1);
    }

    // Settings take effect at load
    const std::string& c = action.command;
    if (directed_command(c)) {
        actions_.push_back(action);
        return true;
    }
    if (c == "name") {
        name = action.words.empty() ? "unnamed" : action.words[0];
        return true;
    }
    if (c == "seed") {
        seed_ = parse_number(action.words.at(0));
        return true;
    }
    if (c == "ppm") {
        ppm_fab_[0] = real(action, "fab0", ppm_fab_[0]);
        ppm_fab_[1] = real(action, "fab1", ppm_fab_[1]);
        ppm_host_   = real(action, "host", ppm_host_);
        ppm_ref_    = real(action, "ref", ppm_ref_);
        return true;
    }
    if (c == "limit" || c == "drain" || c == "e2e") {
        double value = action.words.empty() ? -1 : parse_time(action.words[0]);
        if (value < 0) {
            error = "time expected";
            return false;
        }
        (c == "limit" ? limit_ps : c == "drain" ? drain_ps_ : e2e_timeout_ps_) = value;
        return true;
    }
    if (c == "skew") {
        skew_ps_ = action.words.empty() ? 0 : parse_time(action.words[0]);
        for (int link = 0; link < 3; link++)
            link_skew_ps_[link] = skew_ps_;
        static const char* keys[3] = {"fab0", "fab1", "host"};
        for (int link = 0; link < 3; link++)
            if (action.keys.count(keys[link]))
                link_skew_ps_[link] = parse_time(action.keys[keys[link]]);
        // The first data edge must not fall before time zero
        static const double starts[3] = {137.0, 448.0, 523.0};
        for (int link = 0; link < 3; link++)
            if (link_skew_ps_[link] <= -starts[link]) {
                error = std::string("skew of ") + keys[link] + " must be above -" +
                        std::to_string(int(starts[link])) + "ps";
                return false;
            }
        return true;
    }
    if (c == "acks") {
        relaxed_acks_ = !action.words.empty() && action.words[0] == "relaxed";
        return true;
    }
    if (c == "check") {
        std::map<std::string, std::string> keys;
        for (auto& key : action.keys) {
            std::string name = key.first, value = key.second;
            if (!name.empty() && name.back() == '>') {
                name.pop_back();
                value = ">=" + value;
            }
            keys[name] = value;
        }
        for (auto& key : keys) {
            if (key.first == "latency")
                latency_budget_ps_ = parse_time(key.second);
            else if (key.first == "credit_stall")
                no_credit_stall_ = key.second == "0";
            else if (key.first == "complete_within")
                complete_within_ps_ = parse_time(key.second);
            else if (key.first == "parked_share")
                parked_share_ = strtod(key.second.c_str(), nullptr);
            else if (key.first == "min_payload_gbps")
                min_payload_gbps_ = strtod(key.second.c_str(), nullptr);
            else if (key.first == "post_stall")
                no_post_stall_ = key.second == "0";
            else if (key.first == "post_credits")
                post_credits_expected_ = int(parse_number(key.second));
            else if (key.first == "kept")
                kept_check_ = key.second == "1";
            else
                counter_checks_.emplace_back(key.first, key.second);
        }
        for (auto& word : action.words)
            counter_checks_.emplace_back(word, "model");
        for (auto& check : counter_checks_) {
            std::stringstream terms(check.first);
            std::string term;
            while (std::getline(terms, term, '+')) {
                uint16_t address;
                std::string name = term.rfind("all.", 0) == 0 ? "fab0." + term.substr(4) : term;
                if (!register_address(name, address)) {
                    error = "unknown register " + term;
                    return false;
                }
            }
        }
        return true;
    }
    static const std::set<std::string> commands = {
        "register", "timeout", "overflow", "returns", "message", "post", "send", "traffic",
        "xoff", "xon", "backpressure", "reset", "clock_stop", "measure", "sync", "end", "wait",
        "expire_match", "trace", "inject", "soft_reset", "done_within", "up_pulse", "link_check",
        "board_reset"};
    if (!commands.count(c)) {
        error = "unknown command " + c;
        return false;
    }
    if (c == "register") {
        uint16_t address;
        if (action.words.size() < 2 || !register_address(action.words[1], address)) {
            error = "register read|write NAME [VALUE] expected";
            return false;
        }
    }
    actions_.push_back(action);
    return true;
}

// ============================================================================
// Sources and pins
// ============================================================================

double Bench::next_time() const
{
    if (!started_)
        return 0;
    double t = std::min({fab_rx_[0]->next_edge(), fab_rx_[1]->next_edge(), host_rx_->next_edge(),
                         ref_next_});
    if (!pins_.board_reset_n)
        t = std::min(t, reset_release_ps_);
    if (pulse_at_ >= 0)
        t = std::min(t, pulse_at_);
    return t;
}

void Bench::step(double time)
{
    if (!started_) {
        started_ = true;
        random_.seed(seed_);
        for (int p = 0; p < 2; p++) {
            double offset = 137.0 + 311.0 * p;
            fab_rx_[p].reset(new LinkSerializer(6, ppm_fab_[p], offset,
                                                [this, p](double t) { return sender_[p].next_word(t); }));
            fab_rx_[p]->set_skew(link_skew_ps_[p]);
            sender_[p].word_period_ps = 7 * fab_rx_[p]->bit_period();
            fab_tx_[p].reset(new LinkDeserializer(2, [this, p](const uint8_t* s, double t) {
                sender_[p].on_tx_word(uint32_t(pack_symbols(s, 2)), t);
            }));
            fab_tx_[p]->on_gap = [this, p]() { sender_[p].clock_lost(); };
        }
        host_rx_.reset(new LinkSerializer(3, ppm_host_, 523.0,
                                          [this](double t) { return uint64_t(host_.next_rx_word(t)); }));
        host_rx_->set_skew(link_skew_ps_[2]);
        host_.word_period_ps = 7 * host_rx_->bit_period();
        host_.tx_word_period_ps = 7 * LINK_BIT_PS / (1.0 + ppm_ref_ * 1e-6);
        host_tx_.reset(new LinkDeserializer(12, [this](const uint8_t* s, double t) {
            host_.on_tx_word(s, t);
        }));
        ref_half_ps_ = 5000.0 / (1.0 + ppm_ref_ * 1e-6);
        ref_next_ = 1000.0;
        base_time_ = 0;
        return;
    }
    now_ = time;
    // Clock and data edges that fall together are applied in one step
    for (int p = 0; p < 2; p++) {
        while (fab_rx_[p]->next_edge() <= time) {
            fab_rx_[p]->step();
            pins_.fab_rx_clk[p]  = fab_rx_[p]->clock();
            pins_.fab_rx_data[p] = uint8_t(fab_rx_[p]->data());
        }
    }
    while (host_rx_->next_edge() <= time) {
        host_rx_->step();
        pins_.host_rx_clk  = host_rx_->clock();
        pins_.host_rx_data = uint8_t(host_rx_->data());
    }
    if (ref_next_ <= time) {
        pins_.ref_clk = !pins_.ref_clk;
        ref_edges_++;
        ref_next_ = 1000.0 + double(ref_edges_) * ref_half_ps_;
    }
    if (!pins_.board_reset_n && time >= reset_release_ps_)
        pins_.board_reset_n = true;
    up_pulse_tick(time);
    watch_ports(time);

    // A held access after a link reset goes once the link is up again
    if (first_pending_ >= 0 && first_access_[first_pending_].after_link && host_.link_up() &&
        host_.stats.link_restarts > first_access_[first_pending_].restarts) {
        FirstAccess& access = first_access_[first_pending_];
        access.link_up = host_.up_time;
        access.released_for = time;
        host_.release_held(time);
        first_pending_ = -1;
    }

    if (time >= action_due_) {
        action_due_ = time + HOUSEKEEPING_PS;
        run_actions();
        check_read_waits();
        for (size_t g = 0; g < generators_.size(); g++)
            generator_tick(int(g));
        if (time >= next_e2e_) {
            next_e2e_ = time + 5 * US;
            end_to_end_tick();
        }
        if (backpressure_next_ >= 0 && time >= backpressure_next_) {
            if (backpressure_until_ >= 0 && time >= backpressure_until_ && !host_.xoff_active()) {
                backpressure_next_ = -1;
            } else if (host_.xoff_active()) {
                host_.xon();
                model_.host_stopped(time, false);
                last_xon_ = time;
                backpressure_next_ = time + backpressure_off_;
            } else if (backpressure_until_ < 0 || time < backpressure_until_) {
                host_.xoff();
                model_.host_stopped(time, true);
                backpressure_next_ = time + backpressure_on_;
            } else {
                backpressure_next_ = -1;
            }
        }
        if (time > limit_ps && !finished_) {
            std::string where = !host_.link_up() ? "the host link never came up"
                              : cursor_ < actions_.size() ? "waiting at line " + std::to_string(actions_[cursor_].line)
                              : drain_until_ < 0 ? "waiting for traffic to finish" : "in the final register reads";
            fail("time limit reached, " + where + ", fab0 " + (sender_[0].running() ? "up" : "training") +
                 ", fab1 " + (sender_[1].running() ? "up" : "training"));
            final_checks();
        }
    }
}

void Bench::observe(double time, const OutputPins& out)
{
    if (!started_)
        return;
    for (int p = 0; p < 2; p++)
        fab_tx_[p]->observe(time, out.fab_tx_clk[p], out.fab_tx_data[p]);
    host_tx_->observe(time, out.host_tx_clk, out.host_tx_data);
    if (out.domain_resets != resets_seen_)
        watch_resets(time, out.domain_resets);
}

// After a soft reset of one domain only that domain may enter reset, except
// that a core reset takes every domain with it
void Bench::watch_resets(double time, uint8_t resets)
{
    static const char* names[6] = {"fab0", "fab1", "host_tx", "host_rx", "core", "sram"};
    uint8_t rising = resets & ~resets_seen_;
    uint8_t falling = resets_seen_ & ~resets;
    resets_seen_ = resets;
    for (int d = 0; d < 6; d++) {
        if (falling & (1 << d)) {
            reset_fall_[d] = time;
            for (FirstAccess& access : first_access_)
                if (access.domain == d && access.rise >= 0 && access.fall < 0)
                    access.fall = time;
            if (reset_rise_[d] >= 0)
                reset_length_[d] = time - reset_rise_[d];
        }
        if (rising & (1 << d)) {
            reset_rise_[d] = time;
            if (first_pending_ >= 0 && first_access_[first_pending_].domain == d) {
                FirstAccess& access = first_access_[first_pending_];
                access.rise = time;
                // Domains that take the host link down send it once the link is
                // up again, which step() sees
                if (d == 2 || d == 3 || d == 4) {
                    access.after_link = true;
                    access.restarts = host_.stats.link_restarts;
                } else {
                    if (reset_length_[d] < 0)
                        fail(std::string("no earlier reset of ") + names[d] + " gives the length for a timed access");
                    access.released_for = time + reset_length_[d] + access.offset_ps - host_.word_period_ps;
                    host_.release_held(access.released_for);
                    first_pending_ = -1;
                }
            }
            reset_pulses_[d]++;
            if (d == 2)
                host_tx_reset_at_ = time;
            if (reset_written_ >= 0 && time >= reset_written_)
                soft_seen_ |= uint8_t(1 << d);
            bool expected = reset_written_ >= 0 && time - reset_written_ < 20 * US &&
                            (reset_domain_ == d || reset_domain_ == 4 ||
                             (reset_mask_written_ == reset_written_ && ((reset_mask_ >> d) & 1)));
            bool board = !pins_.board_reset_n || time < reset_release_ps_ + 5 * US;
            if (reset_written_ >= 0 && !expected && !board && time - reset_written_ < 20 * US)
                fail(std::string(names[d]) + " reset asserted by a soft reset of " + names[reset_domain_]);
        }
        if ((rising | falling) & (1 << d)) {
            char text[96];
            snprintf(text, sizeof text, "%.3f us %s reset %s", time / US, names[d],
                     (rising & (1 << d)) ? "asserted" : "released");
            if (reset_events_.size() < 64)
                reset_events_.push_back(text);
        }
    }
}

// ============================================================================
// Scenario execution
// ============================================================================

void Bench::run_actions()
{
    if (finished_)
        return;

    // Receives posted around a host link restart may not have arrived
    if (uncertain_from_ >= 0 && host_.link_up() && now_ > host_.up_time + 5 * US) {
        model_.receives_uncertain(uncertain_from_, now_);
        uncertain_from_ = -1;
    }

    // The scenario starts once the host link is up and both ports hold
    // credits, which follows the core's memory initialization
    if (cursor_ == 0 && base_time_ == 0 &&
        (!host_.link_up() || !sender_[0].stats.header_credit || !sender_[1].stats.header_credit))
        return;
    if (cursor_ == 0 && base_time_ == 0)
        base_time_ = now_;

    while (cursor_ < actions_.size()) {
        Action& action = actions_[cursor_];
        double due = base_time_;
        if (action.timing == "after")
            due = base_time_ + action.delay;
        else if (action.timing == "at")
            due = action.delay;
        if (now_ < due)
            return;
        if (!execute(action)) {
            action_blocked_ = true;
            return;
        }
        // An action that had to wait sets the time base when it finally runs
        base_time_ = action_blocked_ ? now_ : due;
        action_blocked_ = false;
        cursor_++;
    }

    // Drain, then final register reads, then checks
    if (drain_until_ < 0) {
        if (!sync_reached())
            return;
        drain_until_ = now_ + drain_ps_;
        return;
    }
    if (now_ < drain_until_)
        return;

    // Message-done can reach the sender before the host link carries the
    // completion, so the checks wait for every expected completion (200 us at most)
    if (!final_reads_ && now_ < drain_until_ + 200 * US) {
        model_.advance(now_);
        for (size_t r = 0; r < model_.records.size(); r++) {
            const MessageRecord& e = model_.records[r];
            if (e.completed && !e.ambiguous && !observed_[r].completed) {
                bool lost = false;
                for (double t : loss_windows_)
                    lost = lost || e.first_time < t + 20 * US;
                if (!lost)
                    return;
            }
        }
    }
    if (!final_reads_) {
        final_reads_ = true;
        for (auto& check : counter_checks_) {
            std::vector<std::string> parts;
            std::stringstream terms(check.first);
            std::string term;
            while (std::getline(terms, term, '+')) {
                if (term.rfind("all.", 0) == 0)
                    for (const char* source : {"fab0.", "fab1.", "replay."})
                        parts.push_back(source + term.substr(4));
                else
                    parts.push_back(term);
            }
            register_values_[check.first] = 0;
            for (const std::string& part : parts) {
                uint16_t address = 0;
                register_address(part, address);
                final_reads_pending_++;
                std::string key = check.first;
                host_.register_read(address, [this, key](uint32_t value, double) {
                    register_values_[key] += value;
                    final_reads_pending_--;
                });
            }
        }
        return;
    }
    if (final_reads_pending_ > 0)
        return;
    final_checks();
}

bool Bench::sync_reached()
{
    for (const Generator& g : generators_)
        if (g.created < g.params.count || g.released < g.created)
            return false;
    for (int p = 0; p < 2; p++)
        if (!sender_[p].idle())
            return false;
    if (pool_.pending())
        return false;
    if (host_.pending_commands() || host_.read_outstanding())
        return false;
    for (const TrafficMessage& m : messages_)
        if (m.released && !m.done)
            return false;
    return true;
}

bool Bench::execute(Action& a)
{
    const std::string& c = a.command;
    auto word = [&](size_t i) { return i < a.words.size() ? a.words[i] : std::string(); };

    if (c == "wait" || c == "end")
        return true;
    if (directed_command(c))
        return execute_directed(a);

    if (c == "sync") {
        if (!syncing_) {
            syncing_ = true;
            double timeout = a.keys.count("timeout") ? parse_time(a.keys["timeout"]) : 5e9;
            sync_deadline_ = now_ + timeout;
        }
        if (sync_reached()) {
            syncing_ = false;
            return true;
        }
        if (now_ > sync_deadline_) {
            syncing_ = false;
            int open = 0;
            std::string list;
            for (const TrafficMessage& m : messages_)
                if (m.released && !m.done) {
                    if (++open <= 8)
                        list += " " + std::to_string(m.msg_id) + "/" + std::to_string(m.gen);
                }
            fail("sync at line " + std::to_string(a.line) + " timed out with " + std::to_string(open) +
                 " messages without message-done (id/gen" + list + ")");
            for (const TrafficMessage& m : messages_)
                if (m.released && !m.done)
                    const_cast<TrafficMessage&>(m).done = true;
            return true;
        }
        return false;
    }

    if (c == "register") {
        uint16_t address = 0;
        register_address(word(1), address);
        if (word(0) == "write") {
            uint32_t value = uint32_t(parse_number(word(2)));
            host_.register_write(address, value, [this, address, value](double t) {
                if (address == REG_TIMEOUT)
                    model_.set_timeout(t, int(value & 0xFFFF));
                if (address == REG_SLOT_LIMIT)
                    model_.set_slot_limit(t, int(value & 0x7FFF));
                for (int c = 0; c < 8; c++)
                    if (address == context_register(c, REG_OVERFLOW_CAPACITY))
                        model_.set_overflow_capacity(t, c, int(value & 0x7F));
                if (address == REG_SOFT_RESET && (value & 0x10))
                    model_.reset_all(t);
                if (address == REG_SOFT_RESET && value)
                    loss_windows_.push_back(t);
            });
        } else {
            bool has_expect = a.keys.count("expect") > 0;
            bool has_floor = a.keys.count("expect>") > 0;
            uint32_t expect = uint32_t(number(a, "expect", 0));
            uint32_t floor = uint32_t(number(a, "expect>", 0));
            uint32_t mask = uint32_t(number(a, "mask", 0xFFFFFFFF));
            std::string label = word(1);
            int line = a.line;

            // within= bounds the time from this command to the answer
            int wait = -1;
            if (a.keys.count("within")) {
                ReadWait read;
                read.label = label;
                read.line = line;
                read.issued = now_;
                read.within_ps = parse_time(a.keys["within"]);
                if (read.within_ps <= 0) {
                    fail("line " + std::to_string(line) + ": bad time within=" + a.keys["within"]);
                    return true;
                }
                read_waits_.push_back(read);
                wait = int(read_waits_.size()) - 1;
            }
            uint64_t serial = host_.register_read(address, [this, has_expect, has_floor, expect, floor, mask, label, line,
                                                            wait](uint32_t value, double time) {
                if (wait >= 0) {
                    if (read_waits_[wait].expired)
                        return;
                    read_waits_[wait].answered = time;
                    pass();
                }
                register_values_[label] = value;
                if (has_floor) {
                    if ((value & mask) >= floor) {
                        pass();
                    } else {
                        char text[160];
                        snprintf(text, sizeof text, "line %d: %s read 0x%08x, expected at least 0x%08x mask 0x%08x",
                                 line, label.c_str(), value, floor, mask);
                        fail(text);
                    }
                }
                if (has_expect) {
                    if ((value & mask) == (expect & mask)) {
                        pass();
                    } else {
                        char text[160];
                        snprintf(text, sizeof text, "line %d: %s read 0x%08x, expected 0x%08x mask 0x%08x",
                                 line, label.c_str(), value, expect, mask);
                        fail(text);
                    }
                }
            }, [this, wait](double time) {
                if (wait >= 0 && read_waits_[wait].sent < 0)
                    read_waits_[wait].sent = time;
            });
            if (wait >= 0)
                read_waits_[wait].serial = serial;
        }
        return true;
    }

    if (c == "timeout") {
        uint32_t epochs = uint32_t(parse_number(word(0)));
        host_.register_write(REG_TIMEOUT, epochs, [this, epochs](double t) { model_.set_timeout(t, int(epochs)); });
        return true;
    }

    if (c == "overflow") {
        int context = int(number(a, "ctx", 0));
        int capacity = int(number(a, "capacity", 64));
        host_.register_write(context_register(context, REG_OVERFLOW_CAPACITY), uint32_t(capacity),
                             [this, context, capacity](double t) { model_.set_overflow_capacity(t, context, capacity); });
        return true;
    }

    if (c == "returns") {
        int context = int(number(a, "ctx", 0));
        int count = int(number(a, "count", 1));
        uint64_t base = number(a, "base", 0x400000000000ULL + (uint64_t(context) << 36));
        for (int i = 0; i < count; i++) {
            uint64_t address = base + (uint64_t(buffer_serial_++) << 14);
            host_.overflow_return(uint8_t(context), address, [this, context, address](double t) {
                model_.overflow_return(t, uint8_t(context), address);
            });
        }
        return true;
    }

    if (c == "message") {
        std::string label = word(0);
        if (a.keys.count("id")) {
            int id = int(number(a, "id", 0)) & 8191;
            if (id_busy_[id])
                return false;
            next_id_ = id;
        }
        int context = int(number(a, "ctx", 0));
        int length = int(number(a, "length", 0));
        uint16_t source = uint16_t(number(a, "source", 0x100 + messages_.size()));
        uint16_t tag = uint16_t(number(a, "tag", 0x4000 + messages_.size()));
        int index = create_message(uint8_t(context), length, source, tag, label, -1);
        if (index < 0) {
            return false;
        }
        if (a.keys.count("count")) {
            int count = int(number(a, "count", 1));
            messages_[index].packets.resize(std::min<size_t>(messages_[index].packets.size(), count));
            for (auto& p : messages_[index].packets)
                p.header.pkt_count = uint8_t(number(a, "count", 1));
        }
        return true;
    }

    if (c == "post") {
        PostFields post;
        std::string label = word(0);
        int message = -1;
        if (label != "-" && named_.count(label)) {
            message = named_[label];
            post.context = messages_[message].context;
            post.source  = messages_[message].source;
            post.tag     = messages_[message].tag;
        }
        post.context = uint8_t(number(a, "ctx", post.context));
        post.source  = uint16_t(number(a, "source", post.source));
        post.tag     = uint16_t(number(a, "tag", post.tag));
        post.source_wild = std::find(a.words.begin(), a.words.end(), "swild") != a.words.end();
        post.tag_wild    = std::find(a.words.begin(), a.words.end(), "twild") != a.words.end();
        // A count of free posts takes one tag each from the given one up
        int count = message < 0 ? int(number(a, "count", 1)) : 1;
        for (int k = 0; k < count; k++) {
            post.address = number(a, "address", 0x100000000000ULL + (uint64_t(buffer_serial_++) << 14));
            post.length  = uint16_t(number(a, "length", 16384));
            post.cookie  = uint16_t(number(a, "cookie", cookie_serial_++));
            post_message(message, post);
            post.tag++;
        }
        return true;
    }

    if (c == "send") {
        std::string label = word(0);
        if (!named_.count(label)) {
            fail("line " + std::to_string(a.line) + ": unknown message " + label);
            return true;
        }
        int message = named_[label];
        TrafficMessage& m = messages_[message];
        if (m.posted && (m.post_sent < 0 || now_ < m.post_sent + POST_GUARD_PS))
            return false;
        int count = int(m.packets.size());
        std::vector<int> list = parse_list(a.keys.count("packets") ? a.keys["packets"] : "all", count);
        std::vector<int> corrupt_list = a.keys.count("corrupt") ? parse_list(a.keys["corrupt"], count) : std::vector<int>();
        std::vector<int> malformed_list = a.keys.count("malformed") ? parse_list(a.keys["malformed"], count) : std::vector<int>();
        std::set<int> corrupt(corrupt_list.begin(), corrupt_list.end());
        std::set<int> malformed(malformed_list.begin(), malformed_list.end());
        std::string port_text = a.keys.count("port") ? a.keys["port"] : "0";
        int port = port_text == "both" ? -1 : int(parse_number(port_text));
        double earliest = std::max(now_, m.posted ? m.post_sent + POST_GUARD_PS : 0.0);

        // A delay below the action step sets packets apart on idle ports
        if (a.keys.count("delay")) {
            double delay = parse_time(a.keys["delay"]);
            if (delay < 0) {
                fail("line " + std::to_string(a.line) + ": bad delay " + a.keys["delay"]);
                return true;
            }
            earliest += delay;
        }
        if (a.keys.count("gen") || a.keys.count("count") || a.keys.count("context") || a.keys.count("msg_length")) {
            // Altered copies for protocol cases, outside the message's own bookkeeping
            for (int index : list) {
                SendItem item;
                item.packet = m.packets.at(index);
                PacketHeader& h = item.packet.header;
                h.gen = uint8_t((h.gen + int(strtol(a.keys.count("gen") ? a.keys["gen"].c_str() : "0", nullptr, 0))) & 31);
                h.pkt_count = uint8_t(number(a, "count", h.pkt_count));
                h.context = uint8_t(number(a, "context", h.context));
                item.packet.match.msg_length = uint16_t(number(a, "msg_length", item.packet.match.msg_length));
                item.earliest = earliest;
                sender_[pick_port(port)].enqueue(item);
            }
            return true;
        }
        send_packets(message, list, port, earliest, corrupt, malformed);
        return true;
    }

    if (c == "traffic") {
        Generator g;
        GeneratorParams& p = g.params;
        p.count = int(number(a, "count", 100));
        if (a.keys.count("contexts"))
            p.contexts = parse_list(a.keys["contexts"], 8);
        if (a.keys.count("length")) {
            std::string text = a.keys["length"];
            size_t dots = text.find("..");
            p.min_length = int(parse_number(text.substr(0, dots)));
            p.max_length = dots == std::string::npos ? p.min_length : int(parse_number(text.substr(dots + 2)));
        }
        std::string ports = a.keys.count("ports") ? a.keys["ports"] : "both";
        p.ports = ports == "both" ? 2 : int(parse_number(ports));
        p.park = real(a, "park", 0);
        p.duplicate = real(a, "duplicate", 0);
        p.corrupt = real(a, "corrupt", 0);
        p.malformed = real(a, "malformed", 0);
        p.truncate = real(a, "truncate", 0);
        p.wild = real(a, "wild", 0);
        p.unexpected = real(a, "unexpected", 0);
        p.prepost = int(number(a, "prepost", 0));
        p.window = int(number(a, "window", 64));
        p.rate = real(a, "rate", 1.0);
        p.spread = number(a, "spread", 1) != 0;
        if (a.keys.count("gap"))
            p.header_gap_ps = parse_time(a.keys["gap"]);
        if (a.keys.count("pool")) {
            pool_.configure(int(number(a, "first", 0)), int(number(a, "pool", 0)), real(a, "expire", 0));
            model_.soak_pool(pool_.first(), pool_.count(), int(number(a, "laps", 0)));
        }
        generators_.push_back(g);
        return true;
    }

    if (c == "expire_match") {
        if (!expire_active_) {
            expire_ = ExpireMatch();
            expire_.context = int(number(a, "ctx", 5));
            expire_.count = int(number(a, "count", 40));
            if (a.keys.count("from"))
                expire_.from_ps = parse_time(a.keys["from"]);
            if (a.keys.count("step"))
                expire_.step_ps = parse_time(a.keys["step"]);
            expire_active_ = true;
        }
        expire_match_tick();
        return expire_.stage >= 4;
    }

    if (c == "trace") {
        if (word(0) == "on") {
            // Operation kinds as a mask of bits 0 to 7 (header 0, data 1, ...)
            uint32_t kinds = uint32_t(number(a, "kinds", 0xFF)) & 0xFF;
            host_.register_write(0x700C, 1);
            if (a.keys.count("id")) {
                host_.register_write(0x7004, uint32_t(number(a, "id", 0)));
                host_.register_write(0x7000, (kinds << 8) | 0x5);
            } else {
                host_.register_write(0x7000, (kinds << 8) | 0x1);
            }
            return true;
        }
        // Entries in the order written, decoded into the report
        int entries = int(number(a, "count", 16));
        host_.register_read(0x7008, [this, entries](uint32_t status, double) {
            int next = int(status & 0x1FF);
            int first = (status >> 16) & 1 ? next : 0;
            int total = (status >> 16) & 1 ? 512 : next;
            int start = std::max(0, total - entries);
            for (int k = start; k < total; k++) {
                int index = (first + k) % 512;
                auto entry = std::make_shared<uint64_t>(0);
                host_.register_write(0x7010, uint32_t(index));
                host_.register_read(0x7014, [entry](uint32_t low, double) { *entry |= low; });
                host_.register_read(0x7018, [this, entry](uint32_t high, double) {
                    uint64_t v = *entry | (uint64_t(high) << 32);
                    static const char* kinds[8] = {"header", "data", "replay", "result", "park done",
                                                   "expiry", "inspect", "?"};
                    static const char* sources[4] = {"fab0", "fab1", "replay", "internal"};
                    char text[200];
                    snprintf(text, sizeof text,
                             "cycle %8u %-9s outcome %2u from %-8s id %4u gen %2u index %2u state %u -> %u",
                             unsigned(v >> 40), kinds[(v >> 37) & 7], unsigned((v >> 32) & 31),
                             sources[(v >> 30) & 3], unsigned((v >> 17) & 0x1FFF), unsigned((v >> 12) & 31),
                             unsigned((v >> 6) & 63), unsigned((v >> 3) & 7), unsigned(v & 7));
                    trace_lines_.push_back(text);
                });
            }
        });
        return true;
    }

    if (c == "inject")
        return inject_error(a);
    if (c == "soft_reset")
        return soft_reset_command(a);
    if (c == "done_within")
        return done_within_command(a);
    if (c == "up_pulse")
        return up_pulse_command(a);
    if (c == "link_check")
        return link_check_command(a);
    if (c == "board_reset")
        return board_reset_command(a);

    if (c == "xoff") {
        host_.xoff();
        model_.host_stopped(now_, true);
        return true;
    }
    if (c == "xon") {
        host_.xon();
        model_.host_stopped(now_, false);
        last_xon_ = now_;
        return true;
    }
    if (c == "backpressure") {
        backpressure_on_ = parse_time(a.keys.count("on") ? a.keys["on"] : "2us");
        backpressure_off_ = parse_time(a.keys.count("off") ? a.keys["off"] : "6us");
        backpressure_until_ = a.keys.count("for") ? now_ + parse_time(a.keys["for"]) : -1;
        backpressure_next_ = now_;
        return true;
    }

    if (c == "reset") {
        static const std::map<std::string, int> bits = {
            {"fab0", 0}, {"fab1", 1}, {"host_tx", 2}, {"host_rx", 3}, {"core", 4}, {"sram", 5}};
        if (!bits.count(word(0))) {
            fail("line " + std::to_string(a.line) + ": unknown domain " + word(0));
            return true;
        }
        uint32_t value = 1u << bits.at(word(0));
        int domain = bits.at(word(0));
        host_.register_write(REG_SOFT_RESET, value, [this, value, domain](double t) {
            loss_windows_.push_back(t);
            reset_written_ = t;
            reset_domain_ = domain;
            if (value & 0x0C)
                uncertain_from_ = t - 10 * US;
            if (value & 0x10) {
                // Every open message is lost; their IDs open again from FREE
                model_.reset_all(t);
                for (TrafficMessage& m : messages_)
                    if (m.released && !m.done) {
                        m.done = true;
                        id_busy_[m.msg_id] = 0;
                        active_.erase((uint32_t(m.msg_id) << 5) | m.gen);
                    }
                relaxed_acks_ = true;
            }
        });

        // A read and a post queued behind the reset's own write and held
        // back until the domain's release, from the length of its last reset
        // seen, plus an offset in host words
        if (a.keys.count("access")) {
            FirstAccess access;
            access.domain = domain;
            access.offset_ps = double(int(strtol(a.keys.count("offset") ? a.keys["offset"].c_str() : "0", nullptr, 0))) *
                               host_.word_period_ps;
            first_access_.push_back(access);
            int index = int(first_access_.size()) - 1;
            first_pending_ = index;
            // A register of the unit behind the domain, IDENT for the core
            static const uint16_t registers[6] = {0x4000, 0x4100, 0x4204, 0x4200, REG_IDENT, 0x3010};
            host_.hold_next(true);
            host_.register_read(registers[domain], [this, index](uint32_t read, double) {
                first_access_[index].answered = true;
                if (first_access_[index].domain == 4 && read != IDENT_VALUE)
                    fail("first access after the core reset read IDENT " + std::to_string(read));
                else
                    pass();
            }, [this, index](double t) { first_access_[index].read_sent = t; });
            PostFields post;
            post.context = 6;
            post.source = 0x6F00;
            post.tag = uint16_t(0x6F00 + index);
            post.address = 0x6F0000000000ULL + (uint64_t(index) << 14);
            post.length = 16384;
            post.cookie = cookie_serial_++;
            post_message(-1, post);
            host_.hold_next(false);
        }
        return true;
    }

    if (c == "clock_stop") {
        double length = parse_time(a.keys.count("length") ? a.keys["length"] : "20us");
        if (word(0) == "host") {
            // The host clock monitor resets host_rx, so the link goes down
            host_rx_->stop(now_, now_ + length);
            uncertain_from_ = now_ - 10 * US;
        } else {
            int port = word(0) == "fab1" ? 1 : 0;
            fab_rx_[port]->stop(now_, now_ + length);
        }
        loss_windows_.push_back(now_);
        return true;
    }

    if (c == "measure") {
        if (word(0) == "start") {
            measuring_ = true;
            measure_ = Measurement();
            measure_.start = now_;
            for (int p = 0; p < 2; p++) {
                measure_.packet_words[p] = sender_[p].stats.packet_words;
                measure_.words[p] = sender_[p].stats.words;
                stall_words_start_[p] = sender_[p].stats.credit_stall_words;
            }
            measure_.host_busy = host_.stats.tx_busy_words;
            measure_.host_words = host_.stats.tx_words;
            measure_.post_stall = host_.stats.post_stall_words;
            measure_.posts = host_.stats.posts_sent;
            measure_.host_bytes = host_.stats.tx_transaction_bytes;
            measure_.parked = model_.counters.parked;
        } else {
            measuring_ = false;
            measure_.end = now_;
            for (int p = 0; p < 2; p++) {
                measure_.packet_words[p] = sender_[p].stats.packet_words - measure_.packet_words[p];
                measure_.words[p] = sender_[p].stats.words - measure_.words[p];
                stall_words_start_[p] = sender_[p].stats.credit_stall_words - stall_words_start_[p];
            }
            measure_.host_busy = host_.stats.tx_busy_words - measure_.host_busy;
            measure_.post_stall = host_.stats.post_stall_words - measure_.post_stall;
            measure_.posts = host_.stats.posts_sent - measure_.posts;
            measure_.host_words = host_.stats.tx_words - measure_.host_words;
            measure_.host_bytes = host_.stats.tx_transaction_bytes - measure_.host_bytes;
            measure_.parked = model_.counters.parked - measure_.parked;
        }
        return true;
    }
    return true;
}

// ============================================================================
// Memory errors
// ============================================================================

// A steering bank word is 9-bit slices, two to a group, each slice in four
// 2,048-word blocks by address quarter. Reads the word's bits at the given
// positions into bits, or flips them.
bool Bench::bank_word(const std::string& bank, int width, int id, std::vector<int>& bits, bool flip)
{
    if (!memory)
        return false;
    for (int& bit : bits) {
        if (bit < 0 || bit >= width)
            return false;
        int slice = bit / 9;
        char path[200];
        snprintf(path, sizeof path, "%s.group[%d].slice[%d].quarter[%d].ram.memory", bank.c_str(), slice / 2,
                 slice % 2, id >> 11);
        uint64_t value = 0;
        if (!memory(path, id & 2047, value, false))
            return false;
        if (flip) {
            value ^= uint64_t(1) << (bit % 9);
            if (!memory(path, id & 2047, value, true))
                return false;
        } else {
            bit = int((value >> (bit % 9)) & 1);
        }
    }
    return true;
}

// A next-table entry {check, written, next[13:0]} of park, read or written
// whole. Without a check bit the written bits are a RAM of their own, and
// parity comes back false.
bool Bench::park_entry(int slot, uint32_t& entry, bool write, bool& parity)
{
    static const int low[3] = {0, 5, 10};
    uint64_t written = 0;
    parity = !memory("device.parking.written_ram", slot, written, false);
    int width[3] = {5, 5, parity ? 6 : 4};
    for (int g = 0; g < 3; g++) {
        std::string path = "device.parking.table_group[" + std::to_string(g) + "].next_bits";
        uint64_t part = (entry >> low[g]) & ((1u << width[g]) - 1);
        if (!write && g == 0)
            entry = 0;
        if (!memory(path, slot, part, write))
            return false;
        if (!write)
            entry |= uint32_t(part & ((1u << width[g]) - 1)) << low[g];
    }
    if (parity)
        return true;
    if (!write) {
        entry |= uint32_t(written & 1) << 14;
        return true;
    }
    written = (entry >> 14) & 1;
    return memory("device.parking.written_ram", slot, written, true);
}

// The slots of a message's parked chain from its head, as the table entry
// and park's links give them
std::vector<int> Bench::park_chain(int id)
{
    static const std::string table = "device.steering.pipe.table_ram";
    std::vector<int> head;
    for (int b = 107; b <= 121; b++)
        head.push_back(b);
    std::vector<int> chain;
    if (!bank_word(table, 144, id, head, false) || !head[14])
        return chain;
    int slot = 0;
    for (int b = 0; b < 14; b++)
        slot |= head[b] << b;
    for (int k = 0; k < 64; k++) {
        chain.push_back(slot);
        uint32_t entry = 0;
        bool parity = false;
        if (!park_entry(slot, entry, false, parity))
            return std::vector<int>();
        if (int(entry & 0x3FFF) == slot)
            break;
        slot = int(entry & 0x3FFF);
    }
    return chain;
}

// Flips one or two bits of a memory word, as a soft error would, and tells
// the model what the interface gives as the outcome
bool Bench::inject_error(const Action& a)
{
    static const std::string table = "device.steering.pipe.table_ram";
    static const std::string bitmap = "device.steering.pipe.bitmap_ram";
    static const std::string timer = "device.steering.timer.timer_ram";
    static const std::string source_tag = "device.steering.pipe.source_tag_ram";
    std::string kind = a.words.empty() ? "" : a.words[0];
    int bits = int(number(a, "bits", 1));
    std::string label = a.words.size() > 1 ? a.words[1] : "";
    auto where = "line " + std::to_string(a.line) + ": inject " + kind;
    if (bits != 1 && bits != 2) {
        fail(where + ": bits must be 1 or 2");
        return true;
    }
    bool ok = true;
    if (kind == "sram") {
        // The next SRAM write of word 2 of a slot, the first payload word
        uint64_t mask = bits == 1 ? 0x8 : 0x208, word = 2, armed = 1;
        ok = memory && memory("sram_low.corrupt_mask", -1, mask, true) &&
             memory("sram_low.corrupt_word", -1, word, true) && memory("sram_low.corrupt_armed", -1, armed, true);
        if (ok)
            model_.memory_error(now_, bits == 1 ? MemoryError::SramSingle : MemoryError::SramDouble, 0);
    } else {
        if (!named_.count(label)) {
            fail(where + ": unknown message " + label);
            return true;
        }
        int id = messages_[named_[label]].msg_id;
        MemoryError error = MemoryError::TableSingle;
        uint32_t detail = 0;
        std::vector<int> positions;
        if (kind == "table") {
            positions = bits == 1 ? std::vector<int>{20} : std::vector<int>{20, 45};
            ok = bank_word(table, 144, id, positions, true);
            error = bits == 1 ? MemoryError::TableSingle : MemoryError::TableDouble;
        } else if (kind == "bitmap") {
            positions = bits == 1 ? std::vector<int>{10} : std::vector<int>{10, 40};
            ok = bank_word(bitmap, 72, id, positions, true);
            error = bits == 1 ? MemoryError::BitmapSingle : MemoryError::BitmapDouble;
        } else if (kind == "timer") {
            // A word {parity, active, start epoch[15:0]} keeps its parity with
            // two start-epoch bits changed, or the active bit and the top
            // start-epoch bit. A coded word {check[19:15], active, start
            // epoch[13:0]}, with check bits 19:18 in a block of their own,
            // finds one or two changed bits.
            uint64_t check = 0;
            bool coded = memory && memory("device.steering.timer.check_memory", id, check, false);
            bool active = bits == 2 && a.words.size() > 2 && a.words[2] == "active";
            int top = coded ? 13 : 15;
            positions = bits == 1 ? std::vector<int>{3} : active ? std::vector<int>{top, top + 1}
                                                                 : std::vector<int>{top - 1, top};
            ok = bank_word(timer, 18, id, positions, true);
            error = bits == 1 || coded ? MemoryError::TimerSingle
                  : active ? MemoryError::TimerActive : MemoryError::TimerDouble;
        } else if (kind == "source") {
            // Tag bit 2, and source bit 18 for two bits, one per byte so that
            // the byte parity sees each. Two bits of one byte (same) keep its
            // parity and reach the completion unflagged.
            bool same = bits == 2 && a.words.size() > 2 && a.words[2] == "same";
            positions = bits == 1 ? std::vector<int>{2} : same ? std::vector<int>{2, 3} : std::vector<int>{2, 18};
            ok = bank_word(source_tag, 36, id, positions, true);
            for (int position : positions)
                detail |= 1u << position;
            error = same ? MemoryError::SourceTagEven : MemoryError::SourceTag;
        } else if (kind == "next" && (a.keys.count("into") || a.words.size() > 2)) {
            std::vector<int> chain = park_chain(id);
            ok = !chain.empty();
            bool parity = false;
            uint32_t entry = 0;
            int position = -1;
            if (ok && a.keys.count("into")) {
                // One bit of a link of this chain changed to name a slot of
                // the other message's chain
                std::string other = a.keys.at("into");
                if (!named_.count(other)) {
                    fail(where + ": unknown message " + other);
                    return true;
                }
                std::vector<int> target = park_chain(messages_[named_[other]].msg_id);
                std::set<int> slots(target.begin(), target.end());
                for (size_t k = 0; k < chain.size() && position < 0 && ok; k++) {
                    ok = park_entry(chain[k], entry, false, parity);
                    for (int b = 0; b < 14 && position < 0 && ok; b++)
                        if (slots.count(int((entry & 0x3FFF) ^ (1u << b)))) {
                            entry ^= 1u << b;
                            position = int(k);
                        }
                }
                if (ok && position < 0) {
                    fail(where + ": no link of the chain is one bit from a slot of " + other + "'s chain");
                    return true;
                }
            } else if (ok && a.words[2] == "check") {
                // The check bit of the chain head's entry
                ok = park_entry(chain[0], entry, false, parity);
                if (ok && !parity) {
                    fail(where + ": the next table has no check bit");
                    return true;
                }
                entry ^= 1u << 15;
                position = 0;
            } else if (ok) {
                fail(where + ": into=MESSAGE or check expected");
                return true;
            }
            ok = ok && park_entry(chain[position], entry, true, parity);
            detail = uint32_t(position);
            error = MemoryError::NextBroken;
            if (verbose && ok)
                fprintf(stderr, "inject: entry of slot %d (position %d of %zu) now 0x%04x\n", chain[position], position,
                        chain.size(), entry);
        } else if (kind == "next") {
            // The chain head's next slot made to name the head itself, when
            // the two differ in exactly the number of bits asked for
            std::vector<int> chain = park_chain(id);
            bool parity = false;
            uint32_t entry = 0;
            ok = !chain.empty() && park_entry(chain[0], entry, false, parity);
            int slot = ok ? chain[0] : 0;
            int next = int(entry & 0x3FFF);
            int changed = __builtin_popcount(unsigned(next ^ slot));
            if (ok && changed != bits) {
                fail(where + ": head slot " + std::to_string(slot) + " names slot " + std::to_string(next) +
                     ", " + std::to_string(changed) + " bits from itself, not " + std::to_string(bits));
                return true;
            }
            entry = (entry & ~0x3FFFu) | uint32_t(slot);
            ok = ok && park_entry(slot, entry, true, parity);
            error = MemoryError::NextToItself;
            if (verbose)
                fprintf(stderr, "inject: next slot of %d changed from %d to itself\n", slot, next);
        } else if (kind == "written" && bits == 1) {
            // The written bit of the chain head slot. Without a check bit the
            // replay takes the slot as never written, and with one the entry
            // is broken at the head of the chain.
            std::vector<int> chain = park_chain(id);
            bool parity = false;
            uint32_t entry = 0;
            ok = !chain.empty() && park_entry(chain[0], entry, false, parity);
            entry ^= 0x4000u;
            ok = ok && park_entry(chain.empty() ? 0 : chain[0], entry, true, parity);
            error = parity ? MemoryError::NextBroken : MemoryError::WrittenCleared;
            if (verbose && ok)
                fprintf(stderr, "inject: entry of slot %d now 0x%04x\n", chain[0], entry);
        } else {
            fail(where + ": unknown memory or error");
            return true;
        }
        if (ok)
            model_.memory_error(now_, error, uint16_t(id), detail);
    }
    if (!ok)
        fail(where + ": the memory cannot be reached in the harness");
    else
        pass();
    return true;
}

// ============================================================================
// Traffic
// ============================================================================

Bytes Bench::payload_for(int message, int index, int length)
{
    Bytes data(length);
    uint64_t state = (uint64_t(message) << 8) ^ uint64_t(index) ^ (seed_ << 40) ^ 0x9E3779B97F4A7C15ULL;
    for (int i = 0; i < length; i++) {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        data[i] = uint8_t(state);
    }
    return data;
}

int Bench::create_message(uint8_t context, int length, uint16_t source, uint16_t tag, const std::string& label,
                          int generator)
{
    // Round-robin ID, reused only after its message-done
    bool pooled = generator >= 0 && pool_.active();
    int id = pooled ? pool_.take(id_busy_, id_gen_, [this](uint16_t i) { return model_.stragglers_waiting(i); }) : -1;
    for (int k = 0; k < 8192 && !pooled; k++) {
        int candidate = (next_id_ + k) & 8191;
        if (!id_busy_[candidate]) {
            id = candidate;
            break;
        }
    }
    if (id < 0)
        return -1;
    if (!pooled)
        next_id_ = (id + 1) & 8191;
    id_busy_[id] = 1;
    id_gen_[id] = uint8_t((id_gen_[id] + 1) & 31);

    TrafficMessage m;
    m.name = label;
    m.msg_id = uint16_t(id);
    m.gen = id_gen_[id];
    m.context = context & 7;
    m.source = source;
    m.tag = tag;
    m.length = uint16_t(length);
    m.generator = generator;
    int packets = std::max(1, (length + 255) / 256);
    int index = int(messages_.size());
    for (int i = 0; i < packets; i++) {
        FabricPacket p;
        p.header.msg_id = m.msg_id;
        p.header.gen = m.gen;
        p.header.pkt_index = uint8_t(i);
        p.header.pkt_count = uint8_t(packets);
        p.header.context = m.context;
        int payload = std::min(256, length - 256 * i);
        p.header.payload_len = uint16_t(std::max(0, payload));
        p.header.source = source;
        p.match.source = source;
        p.match.tag = tag;
        p.match.msg_length = uint16_t(length);
        p.payload = payload_for(index, i, std::max(0, payload));
        m.packets.push_back(p);
    }
    m.sends.assign(packets, 0);
    m.acks.assign(packets, 0);
    m.last_send.assign(packets, -1);
    m.last_port.assign(packets, 0);
    m.commits.assign(packets, 0);
    messages_.push_back(m);
    if (!label.empty())
        named_[label] = index;
    active_[(uint32_t(m.msg_id) << 5) | m.gen] = index;
    return index;
}

void Bench::post_message(int message, const PostFields& post)
{
    if (message >= 0) {
        messages_[message].posted = true;
        messages_[message].post_sent = -1;
    }
    host_.post(post, [this, message, post](double t) {
        model_.post(t, post);
        if (message >= 0)
            messages_[message].post_sent = t;
    });
}

int Bench::pick_port(int requested)
{
    if (requested >= 0)
        return requested;
    return int(random_() & 1);
}

void Bench::send_packets(int message, const std::vector<int>& indexes, int port, double earliest,
                         const std::set<int>& corrupt, const std::set<int>& malformed)
{
    TrafficMessage& m = messages_[message];
    m.released = true;
    for (int index : indexes) {
        if (index < 0 || index >= int(m.packets.size()))
            continue;
        SendItem item;
        item.packet = m.packets[index];
        item.earliest = earliest;
        item.corrupt = corrupt.count(index) > 0;
        item.malformed = malformed.count(index) > 0;
        item.message = message;
        m.sends[index]++;
        m.last_send[index] = now_;
        m.last_port[index] = pick_port(port);
        sender_[m.last_port[index]].enqueue(item);
    }
}

void Bench::generator_tick(int index)
{
    Generator& g = generators_[index];
    GeneratorParams& p = g.params;
    std::uniform_real_distribution<double> unit(0.0, 1.0);

    // Create and post ahead of the senders
    int prepost = std::min(p.prepost, p.count);
    while (g.created < p.count && g.in_post < std::max(p.window, prepost)) {
        uint8_t context = uint8_t(p.contexts[random_() % p.contexts.size()]);
        int length = p.min_length + int(random_() % uint64_t(p.max_length - p.min_length + 1));
        uint16_t source = uint16_t(0x1000 + (random_() & 0x7FFF));
        uint16_t tag = uint16_t(g.created + 0x100 * index);
        int message = create_message(context, length, source, tag, "", index);
        if (message < 0)
            break;
        g.created++;
        g.in_post++;
        int withheld = pool_.active() ? pool_.plan(message, messages_[message].packets, random_) : -1;
        if (unit(random_) < p.unexpected || withheld == 0) {
            messages_[message].posted = false;
            g.ready.push_back(message);
            continue;
        }
        PostFields post;
        post.context = context;
        post.source = source;
        post.tag = tag;
        if (unit(random_) < p.wild) {
            post.source_wild = true;
            post.source = uint16_t(random_());
        }
        post.address = (0x5A0000000000ULL | (uint64_t(buffer_serial_++) << 14)) & 0xFFFFFFFFFFFFULL;
        post.length = uint16_t(unit(random_) < p.truncate ? std::max(1, length / 2) : 16384);
        post.cookie = cookie_serial_++;
        post_message(message, post);
        g.ready.push_back(message);
    }
    if (!g.preposted) {
        if (g.created < prepost)
            return;
        for (int i = 0; i < prepost && i < int(g.ready.size()); i++)
            if (messages_[g.ready[i]].posted && messages_[g.ready[i]].post_sent < 0)
                return;
        g.preposted = true;
    }

    // Stragglers of timed-out messages go ahead of the queue
    if (pool_.active())
        for (const Straggler& straggler : pool_.due(id_gen_, [this](uint16_t i) { return model_.generation(i); },
                                                    g.created >= p.count)) {
            int port = pick_port(-1);
            sender_[port].enqueue_front(straggler.item);
            model_.straggler_sent(now_, port, straggler.item.packet, straggler.behind);
        }

    // Release to the senders while their queues are short
    while (!g.ready.empty()) {
        int message = g.ready.front();
        TrafficMessage& m = messages_[message];
        if (m.posted && (m.post_sent < 0 || now_ < m.post_sent + POST_GUARD_PS))
            break;
        if (sender_[0].queued() > 16 && sender_[1].queued() > 16)
            break;
        if (p.ports < 2 && sender_[p.ports].queued() > 16)
            break;
        if (now_ < g.next_release)
            break;
        g.ready.pop_front();
        g.in_post--;
        release_generated(g, message);
        g.released++;
        if (p.rate < 1.0) {
            double words = 0;
            for (auto& packet : m.packets)
                words += packet.link_words();
            g.next_release = now_ + words * sender_[0].word_period_ps * (1.0 / p.rate - 1.0) / (p.ports == 2 ? 2 : 1);
        }
    }
}

void Bench::release_generated(Generator& g, int message)
{
    GeneratorParams& p = g.params;
    TrafficMessage& m = messages_[message];
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    int count = int(m.packets.size());
    m.released = true;

    // Header last for parked messages, otherwise header first
    std::vector<int> order;
    for (int i = 1; i < count; i++)
        order.push_back(i);
    std::shuffle(order.begin(), order.end(), random_);
    bool park = count > 1 && unit(random_) < p.park * count / (count - 1);
    int message_port = int(random_() & 1);
    double header_time = now_;
    if (park) {
        // The header follows once its data packets are on the wire
        double words = 0;
        for (int index : order)
            words += m.packets[index].link_words();
        order.push_back(0);
        header_time = now_ + p.header_gap_ps + words * sender_[0].word_period_ps / (p.ports == 2 ? 2 : 1);
    } else {
        order.insert(order.begin(), 0);
    }
    int withheld = pool_.withheld(message);
    for (int index : order) {
        if (index == withheld)
            continue;
        SendItem item;
        item.packet = m.packets[index];
        item.earliest = index == 0 ? header_time : now_;
        item.corrupt = unit(random_) < p.corrupt;
        item.malformed = !item.corrupt && unit(random_) < p.malformed;
        item.message = message;
        int port = p.ports == 2 ? (p.spread || park ? int(random_() & 1) : message_port) : p.ports;
        m.sends[index]++;
        m.last_send[index] = now_;
        m.last_port[index] = port;
        sender_[port].enqueue(item);
        if (unit(random_) < p.duplicate) {
            SendItem copy = item;
            copy.corrupt = copy.malformed = false;
            copy.earliest = item.earliest + 1e6 * (1 + int(random_() % 4));
            m.sends[index]++;
            sender_[p.ports == 2 ? int(random_() & 1) : p.ports].enqueue(copy);
        }
    }
}

// Packets without acknowledgment are sent again, as the fabric's senders do
void Bench::end_to_end_tick()
{
    for (size_t i = 0; i < messages_.size(); i++) {
        TrafficMessage& m = messages_[i];
        if (!m.released || m.done)
            continue;
        for (size_t k = 0; k < m.packets.size(); k++) {
            if (m.commits[k] == 0 || m.acks[k] > 0 || m.last_send[k] < 0)
                continue;
            if (now_ - m.last_send[k] < e2e_timeout_ps_)
                continue;
            int port = int(random_() & 1);
            if (!sender_[port].running())
                port ^= 1;
            SendItem item;
            item.packet = m.packets[k];
            item.earliest = now_;
            item.message = int(i);
            m.sends[k]++;
            m.commits[k] = 0;
            m.last_port[k] = port;
            sender_[port].enqueue(item);
        }
    }
}

// A port that trains again resends every packet it sent without acknowledgment
void Bench::on_retrain(int port)
{
    for (size_t i = 0; i < messages_.size(); i++) {
        TrafficMessage& m = messages_[i];
        if (!m.released || m.done)
            continue;
        for (size_t k = 0; k < m.packets.size(); k++) {
            if (m.sends[k] == 0 || m.acks[k] > 0 || m.last_port[k] != port)
                continue;
            SendItem item;
            item.packet = m.packets[k];
            item.earliest = now_;
            item.message = int(i);
            m.sends[k]++;
            m.commits[k] = 0;
            sender_[port].enqueue(item);
        }
    }
}

// The sweep visits the IDs in order once per epoch. Two unmatched timeouts at
// distant IDs give the visit phase and the time per ID, a matched
// single-packet message the header-to-host latency, and each target's header
// is then sent so that it reaches steer at a spread of offsets around its
// entry's expiry visit.
void Bench::expire_match_tick()
{
    ExpireMatch& e = expire_;
    double core_ps = 1e6 / 75.0 / (1.0 + ppm_ref_ * 1e-6);
    double epoch = 8192 * core_ps;
    switch (e.stage) {
    case 0: {
        next_id_ = 100;
        e.calibration = create_message(uint8_t(e.context), 300, 0x7001, 0x7001, "", -1);
        next_id_ = 3100;
        e.calibration2 = create_message(uint8_t(e.context), 300, 0x7003, 0x7003, "", -1);
        e.reference = create_message(uint8_t(e.context), 16, 0x7002, 0x7002, "", -1);
        if (e.calibration < 0 || e.calibration2 < 0 || e.reference < 0)
            return;
        send_packets(e.calibration, {1}, 0, now_, {}, {});
        send_packets(e.calibration2, {1}, 1, now_, {}, {});
        PostFields post;
        post.context = uint8_t(e.context);
        post.source = 0x7002;
        post.tag = 0x7002;
        post.address = 0x6E0000000000ULL;
        post.length = 16384;
        post.cookie = cookie_serial_++;
        post_message(e.reference, post);
        e.stage = 1;
        return;
    }
    case 1: {
        TrafficMessage& reference = messages_[e.reference];
        if (!reference.released && reference.post_sent >= 0 && now_ >= reference.post_sent + POST_GUARD_PS)
            send_packets(e.reference, {0}, 1, now_, {}, {});
        if (reference.first_host >= 0 && reference.header_commit >= 0)
            e.header_latency = reference.first_host - reference.header_commit;
        if (e.completion_time < 0 || e.completion_time2 < 0 || e.header_latency < 0)
            return;
        int first = messages_[e.calibration].msg_id, second = messages_[e.calibration2].msg_id;
        e.step_per_id = (e.completion_time2 - e.completion_time) / double(second - first);
        if (e.step_per_id < 0.9 * core_ps || e.step_per_id > 1.1 * core_ps)
            e.step_per_id = core_ps;

        // Targets between the two calibration IDs, each with its receive posted
        for (int k = 0; k < e.count; k++) {
            int id = first + 1 + (second - first - 2) * k / std::max(1, e.count - 1);
            if (id_busy_[id])
                continue;
            next_id_ = id;
            int message = create_message(uint8_t(e.context), 300, uint16_t(0x7100 + k), uint16_t(0x7100 + k), "", -1);
            if (message < 0)
                continue;
            PostFields post;
            post.context = uint8_t(e.context);
            post.source = uint16_t(0x7100 + k);
            post.tag = uint16_t(0x7100 + k);
            post.address = 0x6F0000000000ULL + (uint64_t(k) << 14);
            post.length = 16384;
            post.cookie = cookie_serial_++;
            post_message(message, post);
            e.targets.push_back(message);
        }
        receive_check_ = true;
        receive_context_ = e.context;
        counter_checks_.emplace_back("ctx" + std::to_string(e.context) + ".POST_COUNT", "receives");
        e.stage = 2;
        return;
    }
    case 2: {
        for (int message : e.targets)
            if (messages_[message].post_sent < 0 || now_ < messages_[message].post_sent + POST_GUARD_PS)
                return;
        for (int message : e.targets)
            send_packets(message, {1}, 0, now_, {}, {});
        e.opened = now_;
        e.stage = 3;
        return;
    }
    case 3: {
        // Visits of the first calibration ID, one epoch apart
        int first = messages_[e.calibration].msg_id;
        double visit = e.completion_time - 0.5 * e.header_latency;
        double opened = e.opened + 2e6;
        double first_visit = visit + std::ceil((opened - visit) / epoch) * epoch;
        for (size_t k = 0; k < e.targets.size(); k++) {
            TrafficMessage& m = messages_[e.targets[k]];
            double target = first_visit + (m.msg_id - first) * e.step_per_id;
            if (target < opened)
                target += epoch;

            // The latency runs from the end of the header packet, so its own
            // transmission is taken off as well
            double send = target - e.header_latency + e.from_ps + double(k) * e.step_ps -
                          m.packets[0].link_words() * sender_[k & 1].word_period_ps;
            SendItem item;
            item.packet = m.packets[0];
            item.earliest = send;
            item.message = e.targets[k];
            m.sends[0]++;
            m.last_port[0] = int(k & 1);
            sender_[k & 1].enqueue(item);
            if (verbose)
                fprintf(stderr, "expire_match: id %u visit %.3f us header at %.3f us\n", m.msg_id, target / US, send / US);
        }
        if (verbose)
            fprintf(stderr, "expire_match: calibration %.3f and %.3f us, %.3f ns per ID, latency %.1f ns\n",
                    e.completion_time / US, e.completion_time2 / US, e.step_per_id / 1e3, e.header_latency / 1e3);
        e.stage = 4;
        return;
    }
    default:
        return;
    }
}

// ============================================================================
// Monitors
// ============================================================================

void Bench::on_commit(int port, const FabricPacket& packet, double time, int message)
{
    const PacketHeader& h = packet.header;
    if (verbose)
        fprintf(stderr, "%.3f us fab%d commit id %u gen %u index %u of %u\n", time / US, port, h.msg_id, h.gen,
                h.pkt_index, h.pkt_count);
    sends_[packet_key(h.msg_id, h.gen, h.pkt_index)]++;
    model_.packet(time, port, packet);
    trigger_on_commit(packet, time, message);
    if (message >= 0) {
        TrafficMessage& m = messages_[message];
        if (packet.is_header() && m.header_commit < 0)
            m.header_commit = time;
        if (h.pkt_index < m.commits.size()) {
            m.commits[h.pkt_index]++;
            m.last_send[h.pkt_index] = time;
        }
    }
    if (measuring_) {
        measure_.payload[port] += packet.payload.size();
        measure_.committed_words[port] += uint64_t(packet.link_words());
        measure_.flits += packet.flits();
        measure_.packets++;
    }
}

void Bench::on_tx_message(int port, const TxMessage& m, double)
{
    uint32_t key = (uint32_t(m.msg_id) << 5) | m.gen;
    if (m.kind == TxKind::Ack) {
        acks_seen_[port][packet_key(m.msg_id, m.gen, m.pkt_index)]++;
        model_.observed_ack(now_, port, m.msg_id, m.gen, m.pkt_index);
        auto found = active_.find(key);
        if (found != active_.end()) {
            TrafficMessage& t = messages_[found->second];
            if (m.pkt_index < t.acks.size())
                t.acks[m.pkt_index]++;
        }
        return;
    }
    if (m.kind != TxKind::MessageDone)
        return;
    note_done(m.msg_id, m.gen);
    if (m.timed_out)
        model_.observed_expiry(now_, m.msg_id, m.gen);

    // Newest model record of this ID and generation
    for (size_t r = model_.records.size(); r-- > 0;) {
        const MessageRecord& record = model_.records[r];
        if (record.msg_id == m.msg_id && record.gen == m.gen) {
            Observed& o = observed_[r];
            o.dones++;
            o.dones_port[port]++;
            o.done_timed_out = m.timed_out;
            break;
        }
    }
    auto found = active_.find(key);
    if (found != active_.end()) {
        TrafficMessage& t = messages_[found->second];
        t.done = true;
        t.timed_out = m.timed_out;
        id_busy_[t.msg_id] = 0;
        pool_.message_done(found->second, m.timed_out, t.gen);
        active_.erase(found);
    }
}

void Bench::on_host_transaction(const HostTransaction& t, double start, double)
{
    if (verbose && t.op != HostOp::PostCredit)
        fprintf(stderr, "%.3f us host %s\n", start / US, t.text().c_str());
    // Bring new model records into the per-ID queues
    for (; model_seen_ < model_.records.size(); model_seen_++)
        host_open_[model_.records[model_seen_].msg_id].push_back(int(model_seen_));

    switch (t.op) {
    case HostOp::Write:
    case HostOp::Completion: {
        if (t.op == HostOp::Write)
            model_.host_write(start, t.msg_id, t.address, t.data);
        auto& open = host_open_[t.msg_id];
        int record = -1;
        size_t position = 0;
        if (t.op == HostOp::Write) {
            if (!open.empty())
                record = open.front();
        } else {
            for (; position < open.size(); position++)
                if (model_.records[open[position]].gen == t.completion.gen) {
                    record = open[position];
                    break;
                }
        }
        if (record < 0) {
            unknown_writes_++;
            fail("host " + t.text() + " matches no open message");
            return;
        }
        const MessageRecord& expect = model_.records[record];
        Observed& o = observed_[record];

        // First host transaction of the message for the latency figure
        auto found = active_.find((uint32_t(expect.msg_id) << 5) | expect.gen);
        int traffic = -1;
        if (found != active_.end())
            traffic = found->second;
        else
            for (size_t i = messages_.size(); i-- > 0;)
                if (messages_[i].msg_id == expect.msg_id && messages_[i].gen == expect.gen) {
                    traffic = int(i);
                    break;
                }
        if (traffic >= 0) {
            TrafficMessage& m = messages_[traffic];
            bool counted = t.op == HostOp::Write || t.completion.complete;
            if (m.first_host < 0 && m.header_commit >= 0 && counted) {
                m.first_host = start;
                bool pressed = host_.xoff_active() || last_xon_ > m.header_commit;
                double latency = start - m.header_commit;
                m.latency_valid = !pressed;
                if (!pressed) {
                    if (latency_samples_ == 0 || latency > max_latency_ps_) {
                        max_latency_ps_ = latency;
                        worst_latency_id_ = m.msg_id;
                        worst_latency_at_ = m.header_commit;
                    }
                    latency_sum_ps_ += latency;
                    latency_samples_++;
                }
            }
        }

        if (t.context != expect.context)
            fail("host " + t.text() + " has context " + std::to_string(t.context) + ", message context " +
                 std::to_string(expect.context));
        if (t.op == HostOp::Write) {
            Bytes data = t.data;
            if (inject == "write" && !injected_ && !data.empty()) {
                data[0] ^= 0x01;
                injected_ = true;
            }
            if (o.writes.count(t.address)) {
                o.duplicate_writes++;
                fail("duplicate " + t.text());
            }
            o.writes[t.address] = {data, start};
            if (o.completed) {
                o.late_writes++;
                fail(t.text() + " after its completion");
            }
            if (!expect.ambiguous) {
                auto want = expect.writes.find(t.address);
                if (want == expect.writes.end())
                    fail("unexpected " + t.text() + data_source(data));
                else if (want->second != data)
                    fail("wrong data in " + t.text() + data_source(data));
                else
                    pass();
            }
        } else {
            note_completion(t.completion);
            o.completed = true;
            o.completion = t.completion;
            o.completion_time = start;
            model_.host_completion(start, t.completion);
            if (expire_active_ && expire_.calibration >= 0 && expire_.completion_time < 0 &&
                t.completion.msg_id == messages_[expire_.calibration].msg_id && t.completion.timed_out)
                expire_.completion_time = start;
            if (expire_active_ && expire_.calibration2 >= 0 && expire_.completion_time2 < 0 &&
                t.completion.msg_id == messages_[expire_.calibration2].msg_id && t.completion.timed_out)
                expire_.completion_time2 = start;
            if (t.completion.cookie && !t.completion.unexpected)
                receives_consumed_[t.completion.context]++;
            if (inject == "completion" && !injected_) {
                o.completion.cookie ^= 1;
                injected_ = true;
            }
            open.erase(open.begin() + position);
        }
        return;
    }
    case HostOp::PostRefused:
        refused_seen_.emplace_back(t.context, t.cookie);
        return;
    case HostOp::OverflowEmpty:
        empty_seen_.emplace_back(t.context, t.msg_id);
        return;
    default:
        return;
    }
}

// Which packet's payload a wrong write carries, to point at the cause
std::string Bench::data_source(const Bytes& data) const
{
    if (data.empty())
        return "";
    for (size_t r = model_.records.size(); r-- > 0;) {
        const MessageRecord& record = model_.records[r];
        for (const auto& payload : record.payloads)
            if (payload.second.size() >= data.size() &&
                std::equal(data.begin(), data.end(), payload.second.begin())) {
                char text[120];
                snprintf(text, sizeof text, " (data of id %u gen %u packet %u)", record.msg_id, record.gen,
                         payload.first / 256);
                return text;
            }
    }
    size_t zeros = size_t(std::count(data.begin(), data.end(), 0));
    char text[120];
    snprintf(text, sizeof text, " (data of no packet sent, %zu of %zu bytes zero)", zeros, data.size());
    return text;
}

// ============================================================================
// Final checks
// ============================================================================

void Bench::check_messages()
{
    double epoch = model_.epoch_ps();
    for (size_t r = 0; r < model_.records.size(); r++) {
        const MessageRecord& e = model_.records[r];
        Observed& o = observed_[r];
        char id[80];
        snprintf(id, sizeof id, "message id %u gen %u ctx %u", e.msg_id, e.gen, e.context);

        bool lost = false;
        for (double t : loss_windows_)
            if (e.first_time < t + 20 * US && (!o.completed || o.completion_time > t - 20 * US))
                lost = true;
        bool open_at_end = !e.completed && model_.config().timeout_epochs > 0 &&
                           e.first_time + (model_.config().timeout_epochs - 1) * epoch < now_;
        bool loose = e.ambiguous || lost || open_at_end;

        // Every observed write carries the model's data; a loosely checked
        // message may have taken another buffer, so its writes are checked
        // by offset against the packets that arrived
        for (auto& w : o.writes) {
            auto want = e.writes.find(w.first);
            bool good = want != e.writes.end() && want->second == w.second.first;
            if (!good && loose) {
                uint32_t offset = e.has_base && w.first - e.base < 16384 ? uint32_t(w.first - e.base)
                                                                           : uint32_t(w.first & 0x3FFF);
                auto packet = e.payloads.find(offset);
                good = packet != e.payloads.end() && w.second.first.size() <= packet->second.size() &&
                       std::equal(w.second.first.begin(), w.second.first.end(), packet->second.begin());
            }
            if (good)
                pass();
            else if (want == e.writes.end() && !loose)
                fail(std::string(id) + ": write to unexpected address " + std::to_string(w.first));
            else
                fail(std::string(id) + ": wrong write data at address " + std::to_string(w.first));
            if (o.completed && w.second.second > o.completion_time)
                fail(std::string(id) + ": write after its completion");
        }

        if (loose) {
            if (o.completed && o.completion.complete && !lost && o.writes.size() < e.writes.size())
                fail(std::string(id) + ": completed complete with " + std::to_string(o.writes.size()) +
                     " of " + std::to_string(e.writes.size()) + " writes");
            if (o.completed && !lost && e.completed && e.completion.complete && o.completion.complete &&
                !(o.completion == e.completion))
                fail(std::string(id) + ": completion " + o.completion.text() + ", expected " + e.completion.text());
            continue;
        }

        // Strict: the same writes, one completion with every field
        if (e.completed != o.completed) {
            fail(std::string(id) + (e.completed ? ": completion missing, expected " + e.completion.text()
                                                : ": unexpected completion " + o.completion.text()));
            continue;
        }
        if (e.completed) {
            if (o.completion == e.completion)
                pass();
            else
                fail(std::string(id) + ": completion " + o.completion.text() + ", expected " + e.completion.text());
            if (e.completion.timed_out && e.expiry_low >= 0) {
                if (o.completion_time < e.expiry_low || o.completion_time > e.expiry_high + 50 * US)
                    fail(std::string(id) + ": completion outside the window of its timer error");
            } else if (e.completion.timed_out) {
                double nominal = e.first_time + model_.config().timeout_epochs * epoch;
                if (o.completion_time < nominal - epoch - model_.config().timer_guard_ps ||
                    o.completion_time > nominal + epoch + 50 * US)
                    fail(std::string(id) + ": timeout completion outside its window");
            }
        }
        for (auto& w : e.writes)
            if (!o.writes.count(w.first))
                fail(std::string(id) + ": write missing at address " + std::to_string(w.first));
        if (complete_within_ps_ > 0 && e.completed && e.completion.complete && o.completed) {
            if (o.completion_time - e.completion_time > complete_within_ps_)
                fail(std::string(id) + ": completed " + std::to_string((o.completion_time - e.completion_time) / US) +
                     " us after its last packet");
            else
                pass();
        }
        if (e.completed && !relaxed_acks_) {
            if (o.dones < 1)
                fail(std::string(id) + ": no message-done");
            else if (o.done_timed_out != e.completion.timed_out)
                fail(std::string(id) + ": message-done timed-out flag wrong");
            else
                pass();
        }
    }
}

void Bench::check_acks()
{
    if (relaxed_acks_) {
        for (int p = 0; p < 2; p++)
            for (auto& seen : acks_seen_[p])
                if (!sends_.count(seen.first))
                    fail("acknowledgment for a packet never committed");
        return;
    }
    // Packets of loosely checked messages only need a commit behind each ack
    std::set<uint32_t> loose;
    for (const MessageRecord& r : model_.records)
        if (r.ambiguous)
            loose.insert((uint32_t(r.msg_id) << 5) | r.gen);
    auto is_loose = [&](PacketKey key) { return loose.count(key >> 6) > 0; };
    for (int p = 0; p < 2; p++) {
        int missing = 0, extra = 0;
        for (auto& want : model_.acks[p]) {
            if (is_loose(want.first))
                continue;
            auto seen = acks_seen_[p].find(want.first);
            int count = seen == acks_seen_[p].end() ? 0 : seen->second;
            if (count < want.second)
                missing += want.second - count;
            else if (count > want.second)
                extra += count - want.second;
        }
        for (auto& seen : acks_seen_[p]) {
            if (is_loose(seen.first)) {
                if (seen.second > sends_[seen.first])
                    extra += seen.second - sends_[seen.first];
            } else if (!model_.acks[p].count(seen.first)) {
                extra += seen.second;
            }
        }
        if (missing || extra)
            fail("fab" + std::to_string(p) + ": " + std::to_string(missing) + " acknowledgments missing, " +
                 std::to_string(extra) + " unexpected");
        else
            pass();
    }
}

// Expected value of a counter register from the model and the link mirrors
bool Bench::expected_counter(const std::string& name, uint64_t& value) const
{
    const ModelCounters& c = model_.counters;
    size_t dot = name.find('.');
    std::string unit = dot == std::string::npos ? "" : name.substr(0, dot);
    std::string field = dot == std::string::npos ? name : name.substr(dot + 1);
    if (unit.empty()) {
        if (field == "MESSAGES_COMPLETE") value = c.completions - c.timeouts;
        else if (field == "TIMEOUTS_UNMATCHED") value = c.unmatched_timeouts;
        else if (field == "TIMEOUTS_MATCHED") value = c.timeouts - c.unmatched_timeouts;
        else if (field == "TABLE_CORRECTED") value = c.table_corrected;
        else if (field == "TABLE_UNCORRECTABLE") value = c.table_uncorrectable;
        else if (field == "BITMAP_CORRECTED") value = c.bitmap_corrected;
        else if (field == "BITMAP_UNCORRECTABLE") value = c.bitmap_uncorrectable;
        else if (field == "TIMER_PARITY") value = c.timer_parity;
        else if (field == "SRAM_CORRECTED") value = c.sram_corrected;
        else if (field == "SRAM_UNCORRECTABLE") value = c.sram_uncorrectable;
        else if (field == "REPLAY_SKIPPED") value = c.replay_skipped;
        else if (field == "PARKED_FREED") value = c.parked_freed;
        else if (field == "SOURCE_TAG_PARITY") value = c.source_tag_errors;
        else if (field == "NEXT_ERRORS") value = c.next_errors;
        else if (field == "NEXT_RELEASED") value = c.next_released;
        else if (field == "ERROR_FLAGS")
            value = (c.table_uncorrectable ? 1 : 0) | (c.bitmap_uncorrectable ? 2 : 0) | (c.timer_parity ? 4 : 0) |
                    (c.sram_uncorrectable ? 8 : 0) | (c.source_tag_errors ? 16 : 0) | (c.next_errors ? 32 : 0);
        else return false;
        return true;
    }
    if (unit == "fab0" || unit == "fab1") {
        int p = unit[3] - '0';
        const SenderStats& s = sender_[p].stats;
        if (field == "PACKETS_COMMITTED") value = s.commits;
        else if (field == "CRC_ERRORS") value = s.corrupt_crc;
        else if (field == "FRAMING_ERRORS") value = s.framing_words;
        else if (field == "SEQUENCE_DISCARDS") value = s.sequence_discards;
        else if (field == "RETRANSMIT_REQUESTS") value = s.retransmit_requests;
        else if (field == "ACKS_SENT") value = s.acks;
        else if (field == "DONE_SENT") value = s.dones;
        else if (field == "CREDIT_OVERRUNS") value = 0;
        else return false;
        return true;
    }
    if (unit == "all") {
        if (field == "DUPLICATES") value = c.duplicates;
        else if (field == "STRAGGLERS") value = c.stragglers;
        else if (field == "PARKED") value = c.parked;
        else if (field == "PROTOCOL_ERRORS") value = c.protocol_errors;
        else if (field == "PARK_FULL") value = c.park_drops;
        else if (field == "TRUNCATED") value = c.truncated;
        else if (field == "TABLE_UNCORRECTABLE") value = c.dropped_uncorrectable;
        else return false;
        return true;
    }
    if (unit.rfind("ctx", 0) == 0 && unit.size() == 4) {
        int k = unit[3] - '0';
        if (field == "POSTS_ACCEPTED") value = c.context_posts[k];
        else if (field == "POSTS_REFUSED") value = c.context_refused[k];
        else if (field == "HEADERS_MATCHED") value = c.context_matched[k];
        else if (field == "UNEXPECTED") value = c.context_unexpected[k];
        else if (field == "OVERFLOW_EMPTY") value = c.context_empty[k];
        else if (field == "OVERFLOW_RETURNS_REFUSED") value = c.context_returns_refused[k];
        else return false;
        return true;
    }
    return false;
}

void Bench::final_checks()
{
    if (finished_)
        return;
    finished_ = true;
    model_.advance(now_);
    for (; model_seen_ < model_.records.size(); model_seen_++)
        host_open_[model_.records[model_seen_].msg_id].push_back(int(model_seen_));

    check_messages();
    check_acks();
    check_kept_transactions();
    for (const std::string& text : model_.soak_check())
        fail(text);

    // Post refusals and empty-ring reports
    auto sorted = [](std::vector<std::pair<uint8_t, uint16_t>> v) {
        std::sort(v.begin(), v.end());
        return v;
    };
    if (sorted(refused_seen_) != sorted(model_.posts_refused))
        fail("post refusals: " + std::to_string(refused_seen_.size()) + " seen, " +
             std::to_string(model_.posts_refused.size()) + " expected");
    else
        pass();
    bool racy = false;
    for (auto& r : model_.records)
        racy = racy || (r.ambiguous && r.header_drops);
    if (!racy && loss_windows_.empty()) {
        if (sorted(empty_seen_) != sorted(model_.overflow_empty))
            fail("overflow-empty reports: " + std::to_string(empty_seen_.size()) + " seen, " +
                 std::to_string(model_.overflow_empty.size()) + " expected");
        else
            pass();
    }

    // Post credits all home: the grant at the last link up and the credits
    // of the posts then waiting leave exactly 16 per context
    if (host_.link_up()) {
        for (int c = 0; c < 8; c++) {
            if (host_.pending_posts(c) == 0 && host_.credits(c) != HostAgent::CREDITS_PER_CONTEXT)
                fail("context " + std::to_string(c) + " holds " + std::to_string(host_.credits(c)) +
                     " post credits at the end, expected " + std::to_string(HostAgent::CREDITS_PER_CONTEXT) +
                     " (grant at link up " + std::to_string(host_.link_grant(c)) + ")");
            else
                pass();
        }
    }
    if (post_credits_expected_ >= 0) {
        for (int c = 0; c < 8; c++) {
            if (host_.link_grant(c) != post_credits_expected_)
                fail("context " + std::to_string(c) + " was granted " + std::to_string(host_.link_grant(c)) +
                     " post credits at link up, expected " + std::to_string(post_credits_expected_));
            else
                pass();
        }
    }

    // Link credits all home once the ports are idle: the receiver returns
    // the flits it has read and the sender takes back those it discarded
    for (int p = 0; p < 2; p++) {
        if (!sender_[p].running() || !sender_[p].idle())
            continue;
        if (sender_[p].header_credits() != 64 || sender_[p].data_credits() != 512)
            fail("fab" + std::to_string(p) + " holds " + std::to_string(sender_[p].header_credits()) +
                 " header and " + std::to_string(sender_[p].data_credits()) +
                 " data credits at the end, expected 64 and 512");
        else
            pass();
    }

    // Forwarded clocks rise at the start of bit 1 of each group
    for (int p = 0; p < 3; p++) {
        LinkDeserializer* link = p < 2 ? fab_tx_[p].get() : host_tx_.get();
        const char* names[3] = {"fab0_tx_clk", "fab1_tx_clk", "host_tx_clk"};
        if (!link || link->rising_bit() < 0)
            continue;
        if (link->rising_bit() != 1)
            fail(std::string(names[p]) + " rises at the start of bit " + std::to_string(link->rising_bit()) +
                 ", expected bit 1");
        else
            pass();
    }
    if (parked_share_ > 0) {
        double share = double(measure_.parked) / double(std::max<uint64_t>(1, measure_.packets));
        if (measure_.end < 0 || share < parked_share_)
            fail("parked share " + std::to_string(share) + " in the measured window, expected at least " +
                 std::to_string(parked_share_));
        else
            pass();
    }
    if (no_post_stall_) {
        uint64_t stalls = measure_.end >= 0 ? measure_.post_stall : host_.stats.post_stall_words;
        if (stalls)
            fail("posts waited " + std::to_string(stalls) + " host receive words for credits");
        else
            pass();
    }

    check_histograms();

    // Registers read at the end
    for (auto& check : counter_checks_) {
        auto value = register_values_.find(check.first);
        if (value == register_values_.end()) {
            fail("register " + check.first + " was not read");
            continue;
        }
        uint64_t expected = 0;
        if (check.second == "receives") {
            // Every receive is either consumed by a completion or still live
            int context = check.first[3] - '0';
            expected = model_.counters.context_posts[context] - receives_consumed_[context];
            if ((value->second & 0x3FF) == expected)
                pass();
            else
                fail(check.first + " = " + std::to_string(value->second & 0x3FF) + ", expected " +
                     std::to_string(expected) + " receives not yet consumed");
            continue;
        }
        if (check.second == "model") {
            if (inject == "counter" && !injected_) {
                value->second ^= 1;
                injected_ = true;
            }
            std::stringstream terms(check.first);
            std::string term;
            bool known = true;
            uint64_t slack = 0;
            while (std::getline(terms, term, '+')) {
                uint64_t part = 0;
                known = known && expected_counter(term, part);
                expected += part;
                if (term == "all.PARKED")
                    slack += model_.counters.parked_order_free;
            }
            if (!known) {
                fail("no model figure for " + check.first);
                continue;
            }
            // A packet parked in arrival order may have been held or written
            // in steer's order, so the count may fall short by those
            if (slack) {
                if (value->second <= expected && value->second + slack >= expected)
                    pass();
                else
                    fail(check.first + " = " + std::to_string(value->second) + ", expected " +
                         std::to_string(expected - slack) + " to " + std::to_string(expected));
                continue;
            }
        } else if (check.second.rfind(">=", 0) == 0 || check.second[0] == '>') {
            uint64_t floor = parse_number(check.second.substr(check.second[1] == '=' ? 2 : 1));
            if (value->second >= floor)
                pass();
            else
                fail(check.first + " = " + std::to_string(value->second) + ", expected at least " + std::to_string(floor));
            continue;
        } else {
            expected = parse_number(check.second);
        }
        if (value->second == expected)
            pass();
        else
            fail(check.first + " = " + std::to_string(value->second) + ", expected " + std::to_string(expected));
    }

    // Figures with limits
    if (latency_budget_ps_ > 0) {
        if (latency_samples_ == 0)
            fail("no header latency sample");
        else if (max_latency_ps_ > latency_budget_ps_)
            fail("header latency " + std::to_string(max_latency_ps_ / 1e3) + " ns exceeds the budget");
        else
            pass();
    }
    if (no_credit_stall_) {
        for (int p = 0; p < 2; p++) {
            uint64_t stalls = measure_.end >= 0 ? stall_words_start_[p] : sender_[p].stats.credit_stall_words;
            if (stalls)
                fail("fab" + std::to_string(p) + " waited " + std::to_string(stalls) + " words for credits");
            else
                pass();
        }
    }
    if (min_payload_gbps_ > 0) {
        if (measure_.end <= measure_.start || measure_.start < 0) {
            fail("no measured window for the payload rate");
        } else {
            double span = (measure_.end - measure_.start) * 1e-12;
            for (int p = 0; p < 2; p++) {
                double rate = measure_.payload[p] * 8.0 / span * 1e-9;
                if (rate < min_payload_gbps_) {
                    char text[160];
                    snprintf(text, sizeof text, "fab%d carried %.3f Gb/s of payload in the measured window, "
                             "expected at least %.3f", p, rate, min_payload_gbps_);
                    fail(text);
                } else {
                    pass();
                }
            }
        }
    }
    if (unknown_writes_ == 0)
        pass();

    // With the reset monitor built in, the board reset shows as events
    if (!reset_events_.empty() && reset_domain_ >= 0 && !(soft_seen_ & (1 << reset_domain_)))
        fail("the soft reset written was never seen on its domain's reset");
    if (model_.records.empty() && messages_.size())
        fail("no packet reached the device");
    for (const FirstAccess& access : first_access_)
        if (!access.answered || access.read_sent < 0)
            fail("a read timed to a domain reset's release was not sent or not answered");
        else
            pass();
}

int Bench::report(FILE* out)
{
    fprintf(out, "test            %s\n", name.c_str());
    fprintf(out, "simulated       %.3f us\n", now_ / US);
    for (int p = 0; p < 2; p++) {
        const SenderStats& s = sender_[p].stats;
        fprintf(out, "fab%d            %llu packets, %llu commits, %llu resends, %llu corrupt, %llu retransmit requests, "
                     "%llu acks, %llu dones, %llu credit-stall words, %llu trainings\n",
                p, (unsigned long long)s.packets, (unsigned long long)s.commits, (unsigned long long)s.resends,
                (unsigned long long)s.corrupt_sent, (unsigned long long)s.retransmit_requests,
                (unsigned long long)s.acks, (unsigned long long)s.dones, (unsigned long long)s.credit_stall_words,
                (unsigned long long)s.trainings);
    }
    for (int p = 0; p < 2; p++)
        fprintf(out, "fab%d_tx         %s, %llu relocks, %llu clock gaps, bit period %.1f ps, %llu training words seen\n", p,
                fab_tx_[p] && fab_tx_[p]->locked() ? "locked" : "not locked",
                (unsigned long long)(fab_tx_[p] ? fab_tx_[p]->relocks() : 0),
                (unsigned long long)(fab_tx_[p] ? fab_tx_[p]->gaps() : 0),
                fab_tx_[p] ? fab_tx_[p]->bit_period() : 0.0, (unsigned long long)sender_[p].stats.tx_train_words);
    fprintf(out, "host_tx         %s, %llu relocks, bit period %.1f ps, %llu words, %llu training\n",
            host_tx_ && host_tx_->locked() ? "locked" : "not locked",
            (unsigned long long)(host_tx_ ? host_tx_->relocks() : 0), host_tx_ ? host_tx_->bit_period() : 0.0,
            (unsigned long long)host_.stats.tx_words, (unsigned long long)host_.stats.tx_train_words);
    const HostStats& h = host_.stats;
    fprintf(out, "host            %llu posts, %llu writes (%llu B), %llu completions, %llu register data, %llu post credits, "
                 "%llu refused, %llu overflow empty, %llu restarts, max skid %llu words, last start in word %llu "
                 "after XOFF, %llu starts under XOFF, %llu credits above 16\n",
            (unsigned long long)h.posts_sent,
            (unsigned long long)h.writes, (unsigned long long)h.write_bytes, (unsigned long long)h.completions,
            (unsigned long long)h.register_data, (unsigned long long)h.post_credits,
            (unsigned long long)h.posts_refused, (unsigned long long)h.overflow_empty,
            (unsigned long long)h.link_restarts, (unsigned long long)h.max_skid_words,
            (unsigned long long)h.last_start_word, (unsigned long long)h.xoff_starts,
            (unsigned long long)h.credit_excess);
    const ModelCounters& c = model_.counters;
    int ambiguous = 0;
    for (auto& r : model_.records)
        ambiguous += r.ambiguous;
    fprintf(out, "model           %zu messages (%d loosely checked), %llu accepted, %llu duplicates, %llu stragglers, "
                 "%llu parked (%llu of them free in order), %llu matched, %llu unexpected, %llu header drops, "
                 "%llu timeouts\n",
            model_.records.size(), ambiguous, (unsigned long long)c.accepted, (unsigned long long)c.duplicates,
            (unsigned long long)c.stragglers, (unsigned long long)c.parked,
            (unsigned long long)c.parked_order_free, (unsigned long long)c.matched,
            (unsigned long long)c.unexpected, (unsigned long long)c.header_drops, (unsigned long long)c.timeouts);
    if (latency_samples_)
        fprintf(out, "latency         max %.1f ns (id %d, header at %.3f us), mean %.1f ns over %llu headers\n",
                max_latency_ps_ / 1e3, worst_latency_id_, worst_latency_at_ / US,
                latency_sum_ps_ / 1e3 / double(latency_samples_), (unsigned long long)latency_samples_);
    if (latency_budget_ps_ > 0)
        for (const TrafficMessage& m : messages_)
            if (!m.name.empty() && m.first_host >= 0 && m.header_commit >= 0)
                fprintf(out, "latency         %-10s %.1f ns%s\n", m.name.c_str(), (m.first_host - m.header_commit) / 1e3,
                        m.latency_valid ? "" : " (host back-pressure, not counted)");
    if (measure_.end > measure_.start && measure_.start >= 0) {
        double span = (measure_.end - measure_.start) * 1e-12;
        for (int p = 0; p < 2; p++)
            fprintf(out, "rate fab%d       %.3f Gb/s payload, %.3f at line rate for the packets committed, "
                         "link %.1f%% busy, %llu credit-stall words\n", p,
                    measure_.payload[p] * 8.0 / span * 1e-9,
                    measure_.payload[p] * 8.0 * LINE_WORDS_PER_S / double(std::max<uint64_t>(1, measure_.committed_words[p])) * 1e-9,
                    100.0 * double(measure_.packet_words[p]) / double(std::max<uint64_t>(1, measure_.words[p])),
                    (unsigned long long)stall_words_start_[p]);
        fprintf(out, "host link       %.1f%% of words busy, %.1f%% of bytes in transactions\n",
                100.0 * double(measure_.host_busy) / double(std::max<uint64_t>(1, measure_.host_words)),
                100.0 * double(measure_.host_bytes) / double(std::max<uint64_t>(1, measure_.host_words * 10)));
        if (measure_.posts)
            fprintf(out, "posts           %.2f M/s, %llu words waited for post credits\n",
                    double(measure_.posts) / span * 1e-6, (unsigned long long)measure_.post_stall);
        double core_cycles = span * 75e6;
        fprintf(out, "core            %.1f%% of cycles carry an arriving flit, %llu of %llu packets parked (%.1f%%)\n",
                100.0 * double(measure_.flits) / core_cycles, (unsigned long long)measure_.parked,
                (unsigned long long)measure_.packets,
                100.0 * double(measure_.parked) / double(std::max<uint64_t>(1, measure_.packets)));
    }
    for (const auto& line : model_.soak_report())
        fprintf(out, "%-16s%s\n", line.first.c_str(), line.second.c_str());
    for (const auto& line : directed_lines_)
        fprintf(out, "%-16s%s\n", line.first.c_str(), line.second.c_str());
    for (const auto& value : register_values_)
        fprintf(out, "register        %-28s 0x%08x\n", value.first.c_str(), value.second);
    for (const std::string& text : trace_lines_)
        fprintf(out, "trace           %s\n", text.c_str());
    for (const std::string& text : reset_events_)
        fprintf(out, "reset           %s\n", text.c_str());
    for (const FirstAccess& access : first_access_) {
        static const char* names[6] = {"fab0", "fab1", "host_tx", "host_rx", "core", "sram"};
        double from = access.after_link ? access.link_up : access.fall;
        fprintf(out, "first access    %-8s read word ended at the pins %+.1f ns from %s (%.1f host words)\n",
                access.domain >= 0 ? names[access.domain] : "?", (access.read_sent - from) / 1e3,
                access.after_link ? "the host link's return" : "the domain reset's release",
                (access.read_sent - from) / host_.word_period_ps);
    }
    report_kept_transactions(out);
    for (const std::string& text : failure_text)
        fprintf(out, "failure         %s\n", text.c_str());
    fprintf(out, "checks          %llu passed, %d failed\n", (unsigned long long)checks, failures);
    fprintf(out, "%s %s\n", failures == 0 && finished_ ? "PASS" : "FAIL", name.c_str());
    return failures == 0 && finished_ ? 0 : 1;
}

// ============================================================================
// Soft resets timed to a commit, kept transactions, dones, host link state
// ============================================================================

// soft_reset DOMAINS [commit=first|NAME] [delay=TIME] writes SOFT_RESET with
// the bits of every domain listed, at once or the delay after the next packet
// committed (first) or after the header of message NAME is committed
bool Bench::soft_reset_command(Action& a)
{
    static const std::map<std::string, int> bits = {
        {"fab0", 0}, {"fab1", 1}, {"host_tx", 2}, {"host_rx", 3}, {"sram", 5}};
    uint32_t mask = 0;
    std::stringstream list(a.words.empty() ? std::string() : a.words[0]);
    std::string domain;
    while (std::getline(list, domain, ',')) {
        if (!bits.count(domain)) {
            fail("line " + std::to_string(a.line) + ": soft_reset cannot take domain '" + domain + "'");
            return true;
        }
        mask |= 1u << bits.at(domain);
    }
    if (!mask) {
        fail("line " + std::to_string(a.line) + ": soft_reset needs a domain");
        return true;
    }
    double delay = a.keys.count("delay") ? parse_time(a.keys["delay"]) : 0;
    if (!a.keys.count("commit")) {
        write_soft_reset(mask, now_ + delay);
        return true;
    }
    ResetTrigger trigger;
    trigger.mask = mask;
    trigger.delay_ps = delay;
    trigger.line = a.line;
    if (a.keys["commit"] != "first") {
        if (!named_.count(a.keys["commit"])) {
            fail("line " + std::to_string(a.line) + ": unknown message " + a.keys["commit"]);
            return true;
        }
        trigger.message = named_[a.keys["commit"]];
    }
    reset_triggers_.push_back(trigger);
    return true;
}

void Bench::write_soft_reset(uint32_t mask, double not_before)
{
    host_.register_write_at(REG_SOFT_RESET, mask, not_before,
                            [this, mask](double t) { soft_reset_written(t, mask); });
}

void Bench::soft_reset_written(double time, uint32_t mask)
{
    loss_windows_.push_back(time);
    reset_written_ = time;
    reset_mask_ = mask;
    reset_mask_written_ = time;
    for (int d = 0; d < 6; d++)
        if ((mask >> d) & 1) {
            reset_domain_ = d;
            break;
        }
    if (mask & 0x0C)
        uncertain_from_ = time - 10 * US;
    if (verbose)
        fprintf(stderr, "%.3f us SOFT_RESET 0x%02x left the host\n", time / US, mask);
}

void Bench::trigger_on_commit(const FabricPacket& packet, double time, int message)
{
    for (size_t k = 0; k < reset_triggers_.size(); k++) {
        const ResetTrigger& trigger = reset_triggers_[k];
        if (trigger.message >= 0 && (trigger.message != message || !packet.is_header()))
            continue;
        write_soft_reset(trigger.mask, time + trigger.delay_ps);
        reset_triggers_.erase(reset_triggers_.begin() + long(k));
        return;
    }
}

// done_within NAME time=TIME: the sender must hold NAME's message done at the
// latest TIME after both ports were last seen up together
bool Bench::done_within_command(Action& a)
{
    DoneWait& w = done_wait_;
    std::string label = a.words.empty() ? std::string() : a.words[0];
    if (!named_.count(label)) {
        fail("line " + std::to_string(a.line) + ": unknown message " + label);
        return true;
    }
    if (!w.active) {
        w = DoneWait();
        w.active = true;
        w.message = named_[label];
        w.within_ps = a.keys.count("time") ? parse_time(a.keys["time"]) : 40 * US;
    }
    TrafficMessage& m = messages_[w.message];
    if (m.done) {
        w.active = false;

        // The done must come after both ports were down together, or the
        // case missed the window it is written for
        uint32_t key = (uint32_t(m.msg_id) << 5) | m.gen;
        double first = -1, done = done_time_.count(key) ? done_time_[key] : -1;
        for (const MessageRecord& record : model_.records)
            if (record.msg_id == m.msg_id && record.gen == m.gen)
                first = record.first_time;
        bool between = false;
        for (double down : ports_down_)
            between = between || (down > first && down < done);
        if (first >= 0 && between) {
            pass();
            return true;
        }
        char text[200];
        snprintf(text, sizeof text, "%s (id %u gen %u): message done at %.3f us with no time since its first packet "
                 "at %.3f us in which both ports were down, so the case missed its window", label.c_str(), m.msg_id,
                 m.gen, done / US, first / US);
        fail(text);
        return true;
    }
    if (!sender_[0].running() || !sender_[1].running())
        w.ports_up = -1;
    else if (w.ports_up < 0)
        w.ports_up = now_;
    if (w.ports_up < 0 || now_ < w.ports_up + w.within_ps)
        return false;

    int acked = 0;
    for (int count : m.acks)
        acked += count > 0;
    char text[240];
    snprintf(text, sizeof text, "%s (id %u gen %u): no message done %.0f us after both ports were up again at %.3f us, "
             "with %d of %zu packets acknowledged", label.c_str(), m.msg_id, m.gen, w.within_ps / US, w.ports_up / US,
             acked, m.packets.size());
    fail(text);

    // The message is given up so that the case can end
    m.done = true;
    id_busy_[m.msg_id] = 0;
    active_.erase((uint32_t(m.msg_id) << 5) | m.gen);
    w.active = false;
    return true;
}

// up_pulse delay=TIME offset=TIME: after the next release of the host_rx
// domain reset, host_rx's link-up flag is set for the rest of its link clock
// cycle. That is the pulse a host_rx reset makes when it clears the flag less
// than a core cycle after the 16th training word set it.
bool Bench::up_pulse_command(Action& a)
{
    UpPulse& p = up_pulse_;
    if (!p.active) {
        p.active = true;
        p.armed = now_;
        p.delay_ps = a.keys.count("delay") ? parse_time(a.keys["delay"]) : 100e3;
        p.offset_ps = a.keys.count("offset") ? parse_time(a.keys["offset"]) : 0;
    }
    if (reset_fall_[3] < p.armed)
        return false;
    pulse_at_ = reset_fall_[3] + p.delay_ps + p.offset_ps;
    p.active = false;
    return true;
}

void Bench::up_pulse_tick(double time)
{
    if (pulse_at_ < 0 || time < pulse_at_)
        return;
    pulse_at_ = -1;
    static const char* path = "device.receive_host.host_up";
    uint64_t value = 0;
    if (!memory || !memory(path, -1, value, false)) {
        fail(std::string("up_pulse: ") + path + " cannot be reached through VPI");
        return;
    }
    if (value) {
        fail(std::string("up_pulse: ") + path + " is already high, the host link is up");
        return;
    }
    value = 1;
    memory(path, -1, value, true);
    up_pulse_.pulses++;
    up_pulse_.at = time;
    if (verbose)
        fprintf(stderr, "%.6f us host_up pulse\n", time / US);
}

// link_check within=TIME: once the host link is up again, a read of IDENT
// must be answered and every context must hold 16 post credits within TIME
bool Bench::link_check_command(Action& a)
{
    LinkCheck& c = link_check_;
    if (!c.active) {
        c = LinkCheck();
        c.active = true;
        c.line = a.line;
        c.within_ps = a.keys.count("within") ? parse_time(a.keys["within"]) : 20 * US;
    }
    if (!host_.link_up()) {
        c.up = -1;
        return false;
    }
    if (c.up < 0)
        c.up = host_.up_time;
    if (!c.asked) {
        c.asked = true;
        host_.register_read(REG_IDENT, [this](uint32_t value, double) {
            link_check_.answered = true;
            if (value != IDENT_VALUE)
                fail("link check: IDENT read " + std::to_string(value));
        });
    }
    std::string short_contexts;
    for (int k = 0; k < 8; k++)
        if (host_.pending_posts(k) == 0 && host_.credits(k) != HostAgent::CREDITS_PER_CONTEXT)
            short_contexts += " " + std::to_string(k) + ":" + std::to_string(host_.credits(k));
    if (c.answered && short_contexts.empty()) {
        link_checks_++;
        c.active = false;
        pass();
        return true;
    }
    if (now_ < c.up + c.within_ps)
        return false;

    char text[300];
    snprintf(text, sizeof text, "line %d: %.0f us after the host link came up at %.3f us%s%s%s", c.line,
             c.within_ps / US, c.up / US, c.answered ? "" : ", the IDENT read is not answered",
             short_contexts.empty() ? "" : ", post credits below 16 (context:credits)", short_contexts.c_str());
    fail(text);
    link_check_failures_++;
    if (!c.answered)
        host_.abandon_read();
    c.active = false;
    return true;
}

void Bench::note_done(uint16_t msg_id, uint8_t gen)
{
    uint32_t key = (uint32_t(msg_id) << 5) | gen;
    dones_received_.insert(key);
    if (!done_time_.count(key))
        done_time_[key] = now_;
}

// Times at which both ports went down together
void Bench::watch_ports(double time)
{
    bool down = started_ && !sender_[0].running() && !sender_[1].running();
    if (down && !both_down_ && base_time_ > 0)
        ports_down_.push_back(time);
    both_down_ = down;
}

void Bench::note_completion(const CompletionFields& completion)
{
    int count = 1;
    if (inject == "completion-twice" && !injected_) {
        count = 2;
        injected_ = true;
    }
    completions_seen_[(uint32_t(completion.msg_id) << 5) | completion.gen] += count;
}

// A complete completion needs every byte of its message in writes that the
// host kept whole, a message whose sender holds its message done needs a
// completion, and no completion comes twice
void Bench::check_kept_transactions()
{
    if (!kept_check_)
        return;
    for (size_t r = 0; r < model_.records.size(); r++) {
        const MessageRecord& e = model_.records[r];
        auto seen = observed_.find(r);
        if (seen == observed_.end() || !seen->second.completed || !seen->second.completion.complete ||
            seen->second.completion.truncated)
            continue;
        const Observed& o = seen->second;
        int traffic = -1;
        for (size_t i = messages_.size(); i-- > 0;)
            if (messages_[i].msg_id == e.msg_id && messages_[i].gen == e.gen) {
                traffic = int(i);
                break;
            }
        char id[96];
        snprintf(id, sizeof id, "message id %u gen %u ctx %u", e.msg_id, e.gen, e.context);
        if (traffic < 0 || !e.has_base) {
            fail(std::string(id) + ": complete completion of a message the bench cannot place");
            continue;
        }
        const TrafficMessage& m = messages_[traffic];
        Bytes expected;
        for (const FabricPacket& packet : m.packets)
            expected.insert(expected.end(), packet.payload.begin(), packet.payload.end());
        std::vector<uint8_t> covered(expected.size(), 0);
        for (const auto& write : o.writes) {
            uint64_t offset = write.first - e.base;
            for (size_t k = 0; k < write.second.first.size(); k++)
                if (offset + k < expected.size() && write.second.first[k] == expected[offset + k])
                    covered[offset + k] = 1;
        }
        size_t missing = size_t(std::count(covered.begin(), covered.end(), 0));
        if (missing == 0) {
            pass();
            continue;
        }
        size_t first = size_t(std::find(covered.begin(), covered.end(), 0) - covered.begin());
        char text[300];
        snprintf(text, sizeof text, "%s: completion reads complete with %u packets, but %zu of its %zu bytes never "
                 "reached the host in a whole write (first at offset %zu, packet %zu)", id,
                 unsigned(o.completion.packets), missing, expected.size(), first, first / 256);
        fail(text);
    }
    for (uint32_t key : dones_received_) {
        if (completions_seen_.count(key)) {
            pass();
            continue;
        }
        char text[160];
        snprintf(text, sizeof text, "message id %u gen %u: its sender holds the message done, and no completion "
                 "reached the host", key >> 5, key & 31);
        fail(text);
    }
    for (const auto& count : completions_seen_)
        if (count.second > 1) {
            char text[120];
            snprintf(text, sizeof text, "message id %u gen %u: %d completions reached the host", count.first >> 5,
                     count.first & 31, count.second);
            fail(text);
        }
}

void Bench::report_kept_transactions(FILE* out)
{
    if (kept_check_)
        fprintf(out, "host kept       %llu transactions cut by training words, %zu message dones, %zu completions\n",
                (unsigned long long)host_.stats.cut_transactions, dones_received_.size(), completions_seen_.size());
    if (up_pulse_.pulses)
        fprintf(out, "host_up pulses  %d, last at %.6f us\n", up_pulse_.pulses, up_pulse_.at / US);
    if (link_checks_ || link_check_failures_)
        fprintf(out, "link checks     %d passed, %d failed\n", link_checks_, link_check_failures_);
    for (const std::string& text : board_lines_)
        fprintf(out, "board reset     %s\n", text.c_str());
    for (const ReadWait& read : read_waits_) {
        if (read.answered >= 0)
            fprintf(out, "bounded read    line %d %s answered %.3f us after the command, %.3f us after it left the host\n",
                    read.line, read.label.c_str(), (read.answered - read.issued) / US, (read.answered - read.sent) / US);
        else
            fprintf(out, "bounded read    line %d %s not answered\n", read.line, read.label.c_str());
    }
}


// ============================================================================
// Board reset in operation, reads with a time bound
// ============================================================================

// board_reset length=TIME within=TIME waits until the host has no command
// queued or unanswered, drives board_reset_n low for the length with every
// clock running, then waits until the host agent has seen training words and
// the link up again and both senders hold credits
bool Bench::board_reset_command(Action& a)
{
    BoardReset& b = board_reset_;
    if (!b.active) {
        if (host_.pending_commands() || host_.read_outstanding())
            return false;
        double length = a.keys.count("length") ? parse_time(a.keys["length"]) : 300e3;
        double within = a.keys.count("within") ? parse_time(a.keys["within"]) : 400 * US;
        if (length <= 0 || within <= 0) {
            fail("line " + std::to_string(a.line) + ": board_reset needs a positive length and within");
            return true;
        }
        b = BoardReset();
        b.active = true;
        b.line = a.line;
        b.within_ps = within;
        b.asserted = now_;
        b.release = now_ + length;
        pins_.board_reset_n = false;
        reset_release_ps_ = b.release;
        board_reset_agents(now_);
        b.train_words = host_.stats.tx_train_words;
        return false;
    }
    if (now_ < b.release)
        return false;

    bool trained = host_.stats.tx_train_words > b.train_words;
    bool host_up = trained && host_.link_up();
    bool credited[2];
    for (int p = 0; p < 2; p++)
        credited[p] = sender_[p].running() && sender_[p].stats.header_credit > 0 && sender_[p].stats.data_credit > 0;
    char text[320];
    if (host_up && credited[0] && credited[1]) {
        b.active = false;
        b.ready = now_;
        snprintf(text, sizeof text, "line %d: asserted at %.3f us, released at %.3f us, host link up at %.3f us, "
                 "both ports credited by %.3f us", b.line, b.asserted / US, b.release / US, host_.up_time / US, now_ / US);
        board_lines_.push_back(text);
        pass();
        return true;
    }
    if (now_ < b.release + b.within_ps)
        return false;

    std::string missing;
    if (!trained)
        missing += ", no training word on host transmit since the reset";
    else if (!host_.link_up())
        missing += ", the host link is not up";
    for (int p = 0; p < 2; p++)
        if (!credited[p])
            missing += ", fab" + std::to_string(p) + (sender_[p].running() ? " holds no credits" : " is not up");
    snprintf(text, sizeof text, "line %d: %.0f us after the board reset was released at %.3f us%s", b.line,
             b.within_ps / US, b.release / US, missing.c_str());
    fail(text);
    board_lines_.push_back(text);
    b.active = false;
    return true;
}

// Every domain restarts from power-up, so every open message, receive and
// count is lost, and the agents train as at power-up
void Bench::board_reset_agents(double time)
{
    loss_windows_.push_back(time);
    uncertain_from_ = time - 10 * US;
    model_.reset_all(time);
    model_.counters = ModelCounters();
    model_.host_stopped(time, false);
    for (TrafficMessage& m : messages_)
        if (m.released && !m.done) {
            m.done = true;
            id_busy_[m.msg_id] = 0;
            active_.erase((uint32_t(m.msg_id) << 5) | m.gen);
        }
    relaxed_acks_ = true;
    host_.power_up(time);
    for (FabricSender& sender : sender_)
        sender.power_up();
}

// A bounded read not answered in time fails and is given up, so that the
// case goes on to its end
void Bench::check_read_waits()
{
    for (ReadWait& read : read_waits_) {
        if (read.answered >= 0 || read.expired || now_ < read.issued + read.within_ps)
            continue;
        read.expired = true;
        host_.cancel_read(read.serial);
        char text[240];
        if (read.sent >= 0)
            snprintf(text, sizeof text, "line %d: read of %s not answered within %.0f us, sent at %.3f us, host link %s",
                     read.line, read.label.c_str(), read.within_ps / US, read.sent / US, host_.link_up() ? "up" : "down");
        else
            snprintf(text, sizeof text, "line %d: read of %s not answered within %.0f us, never sent, host link %s%s",
                     read.line, read.label.c_str(), read.within_ps / US, host_.link_up() ? "up" : "down",
                     host_.read_outstanding() ? ", an earlier read unanswered" : "");
        fail(text);
    }
}

}  // namespace tb
