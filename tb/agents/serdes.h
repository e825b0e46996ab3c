// ----------------------------------------------------------------------------
// serdes.h  Bit-level 7:1 link serializer and deserializer
// ----------------------------------------------------------------------------
#pragma once
#include <algorithm>
#include <cstdint>
#include <deque>
#include <functional>
#include <utility>
#include <vector>

namespace tb {

uint64_t pack_symbols(const uint8_t* symbols, int lanes);

constexpr double LINK_BIT_PS     = 1e6 / 600.0;
constexpr uint8_t CLOCK_PATTERN  = 0x63;

// Drives a forwarded clock and data lanes, one bit per period, bit 6 first
class LinkSerializer {
public:
    using WordSource   = std::function<uint64_t(double word_time)>;
    using SymbolSource = std::function<void(double word_time, uint8_t* symbols)>;

    LinkSerializer(int lanes, double ppm, double start_ps, WordSource source);
    LinkSerializer(int lanes, double ppm, double start_ps, SymbolSource source);

    double next_edge() const { return std::min(next_edge_, next_clock_); }
    void step();
    void set_skew(double skew_ps);
    void stop(double from_ps, double until_ps);
    void set_ppm(double ppm);
    void set_clock_pattern(uint8_t pattern) { clock_pattern_ = pattern; }

    uint32_t data() const { return data_; }
    bool clock() const { return clock_; }
    double bit_period() const { return bit_period_; }
    uint64_t words() const { return words_; }

private:
    int         lanes_;
    double      bit_period_;
    double      base_time_;
    uint64_t    bit_count_ = 0;
    double      next_edge_;
    double      next_clock_;
    double      skew_ = 0;
    uint64_t    clock_count_ = 0;
    uint8_t     symbols_[16] = {};
    uint32_t    data_ = 0;
    bool        clock_ = false;
    double      stop_from_ = -1, stop_until_ = -1;
    uint64_t    words_ = 0;
    uint8_t     clock_pattern_ = CLOCK_PATTERN;
    SymbolSource source_;
};

// Samples data lanes at the middle of each bit found from the forwarded
// clock edges, and frames words on the training symbol 0001111
class LinkDeserializer {
public:
    using WordSink = std::function<void(const uint8_t* symbols, double word_time)>;

    LinkDeserializer(int lanes, WordSink sink);

    void observe(double time, bool clock, uint32_t data);
    void set_skew(double skew_ps) { skew_ = skew_ps; }
    bool locked() const { return locked_; }
    uint64_t relocks() const { return relocks_; }
    double bit_period() const { return bit_period_; }

    // Bit of the group at whose start the forwarded clock rises, -1 before lock
    int rising_bit() const { return locked_ ? rising_bit_ : -1; }

    // A forwarded clock that stops for two words or more unlocks the framing,
    // and the words resume only after 16 training symbols again
    std::function<void()> on_gap;
    uint64_t gaps() const { return gaps_; }

private:
    void push_bit(uint32_t bits, double time, int after_rise);

    int      lanes_;
    WordSink sink_;
    bool     last_clock_ = false;
    double   last_rise_  = -1;
    double   bit_period_ = LINK_BIT_PS;
    double   skew_ = 0;
    std::deque<std::pair<double, uint32_t>> history_;
    std::vector<uint32_t> shift_;
    uint64_t bit_count_ = 0;
    int      phase_ = 0;
    bool     locked_ = false;
    int      train_run_[7] = {};
    uint64_t relocks_ = 0;
    int      rising_bit_ = -1;
    uint64_t gaps_ = 0;
};

}  // namespace tb
