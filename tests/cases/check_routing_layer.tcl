set expected {signal layers are M2 to M8}
set max_signal_layer M8
