set expected {core aspect [0-9.]* is not within 5% of 1.00}
set aspect_ratio 1.0
