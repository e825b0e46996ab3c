// ----------------------------------------------------------------------------
// loopback_device.h  Behavioural stand-in of the device at its pins
// ----------------------------------------------------------------------------
#pragma once
#include <deque>
#include <memory>

#include "../agents/serdes.h"
#include "../bench/bench.h"
#include "../model/ref_model.h"

namespace tb {

class LoopbackDevice : public ModelSink {
public:
    LoopbackDevice(double ppm_fab0, double ppm_fab1, double ppm_host, double skew_ps);

    double next_time() const;
    void step(double time);
    void observe(double time, const InputPins& pins);
    const OutputPins& outputs() const { return outputs_; }

    // Faults for the checker's own test
    bool drop_first_write = false;
    bool skip_xoff = false;
    bool hold_credit = false;
    bool timer_done_lost = false;
    void clock_rising_at_bit6();

    // ModelSink
    void write(uint8_t context, uint16_t msg_id, uint64_t address, const Bytes& data) override;
    void completion(const CompletionFields& fields) override;
    void ack(int port, uint16_t msg_id, uint8_t gen, uint8_t pkt_index) override;
    void message_done(int port, uint16_t msg_id, uint8_t gen, bool timed_out) override;
    void post_refused(uint8_t context, uint16_t cookie) override;
    void post_credit(uint8_t context) override;
    void overflow_empty(uint8_t context, uint16_t msg_id) override;

private:
    struct Port {
        std::unique_ptr<LinkDeserializer> rx;
        std::unique_ptr<LinkSerializer> tx;
        bool aligned = false, credited = false, in_packet = false;
        Bytes body;
        uint8_t expected = 0;
        bool request_holdoff = false;
        uint64_t request_word = 0, rx_words = 0;
        std::deque<uint32_t> retransmit, credits, acks;
        bool second_pending = false;
        uint32_t second = 0;
    };

    void rx_word(int port, uint64_t word, double time);
    void request(int port);
    uint64_t tx_word(int port);
    void host_word(double time, uint8_t* symbols);
    void host_rx_word(uint32_t word, double time);
    void command(const std::vector<uint32_t>& words, double time);
    void queue(const HostTransaction& transaction);
    static ModelConfig config();

    Port ports_[2];
    std::unique_ptr<LinkDeserializer> host_rx_;
    std::unique_ptr<LinkSerializer> host_tx_;
    RefModel model_;
    OutputPins outputs_;
    double now_ = 0;

    struct Pending {
        double time;
        int port;
        FabricPacket packet;
    };
    std::deque<Pending> core_;
    double core_free_ = 0;
    size_t host_bytes() const;

    // Host link
    int host_train_run_ = 0;
    bool host_up_ = false;
    bool xoff_ = false;
    std::deque<Bytes> host_queue_;
    Bytes current_;
    size_t current_at_ = 0;
    std::vector<uint32_t> command_;
    int command_need_ = 0;
};

}  // namespace tb
