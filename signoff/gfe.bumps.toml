[power.sources]
VDD = [
  ["M9", 49.760, 17.360],
  ["M9", 49.760, 28.160],
  ["M9", 49.760, 71.360],
  ["M9", 49.760, 82.160],
  ["M9", 49.760, 125.360],
  ["M9", 92.960, 17.360],
  ["M9", 92.960, 28.160],
  ["M9", 92.960, 71.360],
  ["M9", 92.960, 82.160],
  ["M9", 92.960, 125.360],
  ["M9", 103.760, 17.360],
  ["M9", 103.760, 28.160],
  ["M9", 103.760, 71.360],
  ["M9", 103.760, 82.160],
  ["M9", 103.760, 125.360],
  ["M9", 146.960, 17.360],
  ["M9", 146.960, 28.160],
  ["M9", 146.960, 71.360],
  ["M9", 146.960, 82.160],
  ["M9", 146.960, 125.360],
  ["M9", 157.760, 17.360],
  ["M9", 157.760, 28.160],
  ["M9", 157.760, 71.360],
  ["M9", 157.760, 82.160],
  ["M9", 157.760, 125.360],
  ["M9", 200.960, 17.360],
  ["M9", 200.960, 28.160],
  ["M9", 200.960, 71.360],
  ["M9", 200.960, 82.160],
  ["M9", 200.960, 125.360],
  ["M9", 244.160, 17.360],
  ["M9", 244.160, 28.160],
  ["M9", 244.160, 71.360],
  ["M9", 244.160, 82.160],
  ["M9", 244.160, 125.360],
  ["M9", 254.960, 17.360],
  ["M9", 254.960, 28.160],
  ["M9", 254.960, 71.360],
  ["M9", 254.960, 82.160],
  ["M9", 254.960, 125.360],
]
VSS = [
  ["M9", 25.760, 25.760],
  ["M9", 25.760, 68.960],
  ["M9", 25.760, 79.760],
  ["M9", 25.760, 122.960],
  ["M9", 68.960, 25.760],
  ["M9", 68.960, 68.960],
  ["M9", 68.960, 79.760],
  ["M9", 68.960, 122.960],
  ["M9", 79.760, 25.760],
  ["M9", 79.760, 68.960],
  ["M9", 79.760, 79.760],
  ["M9", 79.760, 122.960],
  ["M9", 122.960, 25.760],
  ["M9", 122.960, 68.960],
  ["M9", 122.960, 79.760],
  ["M9", 122.960, 122.960],
  ["M9", 176.960, 25.760],
  ["M9", 176.960, 68.960],
  ["M9", 176.960, 79.760],
  ["M9", 176.960, 122.960],
  ["M9", 220.160, 25.760],
  ["M9", 220.160, 68.960],
  ["M9", 220.160, 79.760],
  ["M9", 220.160, 122.960],
  ["M9", 230.960, 25.760],
  ["M9", 230.960, 68.960],
  ["M9", 230.960, 79.760],
  ["M9", 230.960, 122.960],
  ["M9", 274.160, 25.760],
  ["M9", 274.160, 68.960],
  ["M9", 274.160, 79.760],
  ["M9", 274.160, 122.960],
]
