// ----------------------------------------------------------------------------
// serdes.cpp  Bit-level 7:1 link serializer and deserializer
// ----------------------------------------------------------------------------
#include "serdes.h"

#include <cmath>

#include "../common/formats.h"

namespace tb {

// ============================================================================
// Serializer
// ============================================================================

LinkSerializer::LinkSerializer(int lanes, double ppm, double start_ps, SymbolSource source)
    : lanes_(lanes), base_time_(start_ps), next_edge_(start_ps), next_clock_(start_ps), source_(std::move(source))
{
    bit_period_ = LINK_BIT_PS / (1.0 + ppm * 1e-6);
}

// Data lanes change skew_ps after the forwarded clock's bit boundary
void LinkSerializer::set_skew(double skew_ps)
{
    skew_ = skew_ps;
    next_edge_ = base_time_ + double(bit_count_) * bit_period_ + skew_;
}

LinkSerializer::LinkSerializer(int lanes, double ppm, double start_ps, WordSource source)
    : LinkSerializer(lanes, ppm, start_ps, [source, lanes](double t, uint8_t* symbols) {
          uint64_t word = source(t);
          for (int lane = 0; lane < lanes; lane++)
              symbols[lane] = uint8_t(word >> (7 * lane)) & 0x7F;
      })
{
}

void LinkSerializer::set_ppm(double ppm)
{
    bit_period_ = LINK_BIT_PS / (1.0 + ppm * 1e-6);
}

void LinkSerializer::stop(double from_ps, double until_ps)
{
    stop_from_  = from_ps;
    stop_until_ = until_ps;
}

// Every edge falls on base_time + n * period, so rounding never accumulates
void LinkSerializer::step()
{
    // Forwarded clock
    if (next_clock_ <= next_edge_) {
        double now = next_clock_;
        if (stop_until_ > now && now >= stop_from_ && clock_count_ % 7 == 0) {
            // Clock stop holds the pins and restarts on a word boundary
            clock_       = false;
            base_time_   = stop_until_;
            clock_count_ = 0;
            bit_count_   = 0;
            next_clock_  = stop_until_;
            next_edge_   = stop_until_ + skew_;
            stop_from_ = stop_until_ = -1;
            return;
        }
        clock_ = (clock_pattern_ >> (6 - int(clock_count_ % 7))) & 1;
        clock_count_++;
        next_clock_ = base_time_ + double(clock_count_) * bit_period_;
        return;
    }

    double now = next_edge_;
    int position = int(bit_count_ % 7);
    if (position == 0) {
        source_(now, symbols_);
        words_++;
    }
    int bit = 6 - position;
    uint32_t data = 0;
    for (int lane = 0; lane < lanes_; lane++)
        if ((symbols_[lane] >> bit) & 1)
            data |= 1u << lane;
    data_  = data;
    bit_count_++;
    next_edge_ = base_time_ + double(bit_count_) * bit_period_ + skew_;
}

uint64_t pack_symbols(const uint8_t* symbols, int lanes)
{
    uint64_t word = 0;
    for (int lane = lanes - 1; lane >= 0; lane--)
        word = (word << 7) | (symbols[lane] & 0x7F);
    return word;
}

// ============================================================================
// Deserializer
// ============================================================================

LinkDeserializer::LinkDeserializer(int lanes, WordSink sink)
    : lanes_(lanes), sink_(std::move(sink)), shift_(lanes, 0)
{
}

void LinkDeserializer::observe(double time, bool clock, uint32_t data)
{
    if (history_.empty() || history_.back().second != data)
        history_.emplace_back(time, data);

    bool rise = clock && !last_clock_;
    last_clock_ = clock;
    if (!rise)
        return;

    // The forwarded clock rises once per word, so seven bits lie between rises
    // Bits are sampled a word later than their clock edge so that a skewed
    // data lane has changed by then
    if (last_rise_ >= 0) {
        double span = time - last_rise_;
        if (span >= 14.0 * LINK_BIT_PS && locked_) {
            locked_ = false;
            for (int& run : train_run_)
                run = 0;
            gaps_++;
            if (on_gap)
                on_gap();
        }
        // A clock restarting after a port reset gives one short period,
        // which carries no word
        if (span > 6.0 * LINK_BIT_PS && span < 8.5 * LINK_BIT_PS) {
            bit_period_ = span / 7.0;
            size_t at = 0;
            for (int k = 0; k < 7; k++) {
                double sample = last_rise_ + skew_ + (k + 0.5) * bit_period_;
                while (at + 1 < history_.size() && history_[at + 1].first <= sample)
                    at++;
                uint32_t bits = history_.empty() ? 0 : history_[at].second;
                if (!history_.empty() && history_[0].first > sample)
                    bits = 0;
                push_bit(bits, sample - 0.5 * bit_period_, k);
            }
        }
    }
    last_rise_ = time;
    while (history_.size() > 1 && history_[1].first <= time - 2 * LINK_BIT_PS)
        history_.pop_front();
}

void LinkDeserializer::push_bit(uint32_t bits, double time, int after_rise)
{
    for (int lane = 0; lane < lanes_; lane++)
        shift_[lane] = ((shift_[lane] << 1) | ((bits >> lane) & 1)) & 0x7F;
    int phase = int(bit_count_ % 7);
    bit_count_++;

    // Training seen on every lane at this phase
    bool train = true;
    for (int lane = 0; lane < lanes_; lane++)
        train = train && shift_[lane] == TRAIN_SYMBOL;
    train_run_[phase] = train ? train_run_[phase] + 1 : 0;

    if (!locked_ || phase != phase_) {
        if (train_run_[phase] >= 16 && (!locked_ || train_run_[phase_] == 0)) {
            if (locked_)
                relocks_++;
            locked_ = true;
            phase_  = phase;
        }
        if (!locked_ || phase != phase_)
            return;
    }

    // The group ends with bit 0, sampled after_rise bits after the clock
    // edge, so the edge is at the start of bit after_rise
    rising_bit_ = after_rise;

    uint8_t symbols[16];
    for (int lane = 0; lane < lanes_; lane++)
        symbols[lane] = uint8_t(shift_[lane]);
    sink_(symbols, time - 6 * bit_period_);
}

}  // namespace tb
