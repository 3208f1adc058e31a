// Attachment of the stream taps, for the Verilator build only.
bind adc_capture capture_tap capture_tap_i (.*);
bind edge_timestamper timestamper_tap timestamper_tap_i (.*);
bind recovery_loop loop_tap loop_tap_i (.*);
bind edge_reference reference_tap reference_tap_i (.*);
bind stimulus_gen stimulus_tap stimulus_tap_i (.*);
bind fft_engine fft_tap fft_tap_i (.*);
bind cross_accumulator accumulator_tap #(.FFT_LOG2N(FFT_LOG2N)) accumulator_tap_i (.*);
bind lane_framer framer_tap framer_tap_i (.*);
bind capture_writer capture_writer_tap capture_writer_tap_i (.*);
bind decimator_pair decimator_tap decimator_tap_i (.*);
bind sweep_unit sweep_tap sweep_tap_i (.*);
