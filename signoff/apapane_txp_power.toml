# ==============================================================================
# apapane_txp_power.toml    Pad feed points, written by flow/power_sources.tcl
# ==============================================================================

[power]
sources.VDD = [
    ["M9", 18.160, 6.500],
    ["M9", 18.160, 12.500],
    ["M9", 18.160, 18.500],
    ["M9", 6.160, 6.500],
    ["M9", 6.160, 12.500],
    ["M9", 6.160, 18.500],
    ["M9", 18.160, 56.500],
    ["M9", 18.160, 62.500],
    ["M9", 18.160, 68.500],
    ["M9", 6.160, 56.500],
    ["M9", 6.160, 62.500],
    ["M9", 6.160, 68.500],
    ["M9", 18.160, 106.500],
    ["M9", 18.160, 112.500],
    ["M9", 18.160, 118.500],
    ["M9", 6.160, 106.500],
    ["M9", 6.160, 112.500],
    ["M9", 6.160, 118.500],
    ["M9", 18.160, 156.500],
    ["M9", 18.160, 162.500],
    ["M9", 18.160, 168.500],
    ["M9", 6.160, 156.500],
    ["M9", 6.160, 162.500],
    ["M9", 6.160, 168.500],
    ["M9", 18.160, 206.500],
    ["M9", 18.160, 212.500],
    ["M9", 18.160, 218.500],
    ["M9", 6.160, 206.500],
    ["M9", 6.160, 212.500],
    ["M9", 6.160, 218.500],
    ["M9", 66.160, 6.500],
    ["M9", 66.160, 12.500],
    ["M9", 66.160, 18.500],
    ["M9", 66.160, 56.500],
    ["M9", 66.160, 62.500],
    ["M9", 66.160, 68.500],
    ["M9", 66.160, 106.500],
    ["M9", 66.160, 112.500],
    ["M9", 66.160, 118.500],
    ["M9", 66.160, 156.500],
    ["M9", 66.160, 162.500],
    ["M9", 66.160, 168.500],
    ["M9", 66.160, 206.500],
    ["M9", 66.160, 212.500],
    ["M9", 66.160, 218.500],
    ["M9", 114.160, 6.500],
    ["M9", 114.160, 12.500],
    ["M9", 114.160, 18.500],
    ["M9", 114.160, 56.500],
    ["M9", 114.160, 62.500],
    ["M9", 114.160, 68.500],
    ["M9", 114.160, 106.500],
    ["M9", 114.160, 112.500],
    ["M9", 114.160, 118.500],
    ["M9", 114.160, 156.500],
    ["M9", 114.160, 162.500],
    ["M9", 114.160, 168.500],
    ["M9", 114.160, 206.500],
    ["M9", 114.160, 212.500],
    ["M9", 114.160, 218.500],
    ["M9", 162.160, 6.500],
    ["M9", 162.160, 12.500],
    ["M9", 162.160, 18.500],
    ["M9", 162.160, 56.500],
    ["M9", 162.160, 62.500],
    ["M9", 162.160, 68.500],
    ["M9", 162.160, 106.500],
    ["M9", 162.160, 112.500],
    ["M9", 162.160, 118.500],
    ["M9", 162.160, 156.500],
    ["M9", 162.160, 162.500],
    ["M9", 162.160, 168.500],
    ["M9", 162.160, 206.500],
    ["M9", 162.160, 212.500],
    ["M9", 162.160, 218.500],
    ["M9", 210.160, 6.500],
    ["M9", 210.160, 12.500],
    ["M9", 210.160, 18.500],
    ["M9", 210.160, 56.500],
    ["M9", 210.160, 62.500],
    ["M9", 210.160, 68.500],
    ["M9", 210.160, 106.500],
    ["M9", 210.160, 112.500],
    ["M9", 210.160, 118.500],
    ["M9", 210.160, 156.500],
    ["M9", 210.160, 162.500],
    ["M9", 210.160, 168.500],
    ["M9", 210.160, 206.500],
    ["M9", 210.160, 212.500],
    ["M9", 210.160, 218.500],
    ["M9", 270.160, 6.500],
    ["M9", 270.160, 12.500],
    ["M9", 270.160, 18.500],
    ["M9", 258.160, 6.500],
    ["M9", 258.160, 12.500],
    ["M9", 258.160, 18.500],
    ["M9", 270.160, 56.500],
    ["M9", 270.160, 62.500],
    ["M9", 270.160, 68.500],
    ["M9", 258.160, 56.500],
    ["M9", 258.160, 62.500],
    ["M9", 258.160, 68.500],
    ["M9", 270.160, 106.500],
    ["M9", 270.160, 112.500],
    ["M9", 270.160, 118.500],
    ["M9", 258.160, 106.500],
    ["M9", 258.160, 112.500],
    ["M9", 258.160, 118.500],
    ["M9", 270.160, 156.500],
    ["M9", 270.160, 162.500],
    ["M9", 270.160, 168.500],
    ["M9", 258.160, 156.500],
    ["M9", 258.160, 162.500],
    ["M9", 258.160, 168.500],
    ["M9", 270.160, 206.500],
    ["M9", 270.160, 212.500],
    ["M9", 270.160, 218.500],
    ["M9", 258.160, 206.500],
    ["M9", 258.160, 212.500],
    ["M9", 258.160, 218.500],
    ["M9", 318.160, 6.500],
    ["M9", 318.160, 12.500],
    ["M9", 318.160, 18.500],
    ["M9", 306.160, 6.500],
    ["M9", 306.160, 12.500],
    ["M9", 306.160, 18.500],
    ["M9", 318.160, 56.500],
    ["M9", 318.160, 62.500],
    ["M9", 318.160, 68.500],
    ["M9", 306.160, 56.500],
    ["M9", 306.160, 62.500],
    ["M9", 306.160, 68.500],
    ["M9", 318.160, 106.500],
    ["M9", 318.160, 112.500],
    ["M9", 318.160, 118.500],
    ["M9", 306.160, 106.500],
    ["M9", 306.160, 112.500],
    ["M9", 306.160, 118.500],
    ["M9", 318.160, 156.500],
    ["M9", 318.160, 162.500],
    ["M9", 318.160, 168.500],
    ["M9", 306.160, 156.500],
    ["M9", 306.160, 162.500],
    ["M9", 306.160, 168.500],
    ["M9", 318.160, 206.500],
    ["M9", 318.160, 212.500],
    ["M9", 318.160, 218.500],
    ["M9", 306.160, 206.500],
    ["M9", 306.160, 212.500],
    ["M9", 306.160, 218.500],
    ["M9", 366.160, 6.500],
    ["M9", 366.160, 12.500],
    ["M9", 366.160, 18.500],
    ["M9", 366.160, 56.500],
    ["M9", 366.160, 62.500],
    ["M9", 366.160, 68.500],
    ["M9", 366.160, 106.500],
    ["M9", 366.160, 112.500],
    ["M9", 366.160, 118.500],
    ["M9", 366.160, 156.500],
    ["M9", 366.160, 162.500],
    ["M9", 366.160, 168.500],
    ["M9", 366.160, 206.500],
    ["M9", 366.160, 212.500],
    ["M9", 366.160, 218.500],
]
sources.VSS = [
    ["M9", 40.160, 31.500],
    ["M9", 40.160, 37.500],
    ["M9", 40.160, 43.500],
    ["M9", 40.160, 81.500],
    ["M9", 40.160, 87.500],
    ["M9", 40.160, 93.500],
    ["M9", 40.160, 131.500],
    ["M9", 40.160, 137.500],
    ["M9", 40.160, 143.500],
    ["M9", 40.160, 181.500],
    ["M9", 40.160, 187.500],
    ["M9", 40.160, 193.500],
    ["M9", 40.160, 231.500],
    ["M9", 40.160, 237.500],
    ["M9", 40.160, 243.500],
    ["M9", 88.160, 31.500],
    ["M9", 88.160, 37.500],
    ["M9", 88.160, 43.500],
    ["M9", 88.160, 81.500],
    ["M9", 88.160, 87.500],
    ["M9", 88.160, 93.500],
    ["M9", 88.160, 131.500],
    ["M9", 88.160, 137.500],
    ["M9", 88.160, 143.500],
    ["M9", 88.160, 181.500],
    ["M9", 88.160, 187.500],
    ["M9", 88.160, 193.500],
    ["M9", 88.160, 231.500],
    ["M9", 88.160, 237.500],
    ["M9", 88.160, 243.500],
    ["M9", 136.160, 31.500],
    ["M9", 136.160, 37.500],
    ["M9", 136.160, 43.500],
    ["M9", 136.160, 81.500],
    ["M9", 136.160, 87.500],
    ["M9", 136.160, 93.500],
    ["M9", 136.160, 131.500],
    ["M9", 136.160, 137.500],
    ["M9", 136.160, 143.500],
    ["M9", 136.160, 181.500],
    ["M9", 136.160, 187.500],
    ["M9", 136.160, 193.500],
    ["M9", 136.160, 231.500],
    ["M9", 136.160, 237.500],
    ["M9", 136.160, 243.500],
    ["M9", 184.160, 31.500],
    ["M9", 184.160, 37.500],
    ["M9", 184.160, 43.500],
    ["M9", 184.160, 81.500],
    ["M9", 184.160, 87.500],
    ["M9", 184.160, 93.500],
    ["M9", 184.160, 131.500],
    ["M9", 184.160, 137.500],
    ["M9", 184.160, 143.500],
    ["M9", 184.160, 181.500],
    ["M9", 184.160, 187.500],
    ["M9", 184.160, 193.500],
    ["M9", 184.160, 231.500],
    ["M9", 184.160, 237.500],
    ["M9", 184.160, 243.500],
    ["M9", 244.160, 31.500],
    ["M9", 244.160, 37.500],
    ["M9", 244.160, 43.500],
    ["M9", 232.160, 31.500],
    ["M9", 232.160, 37.500],
    ["M9", 232.160, 43.500],
    ["M9", 244.160, 81.500],
    ["M9", 244.160, 87.500],
    ["M9", 244.160, 93.500],
    ["M9", 232.160, 81.500],
    ["M9", 232.160, 87.500],
    ["M9", 232.160, 93.500],
    ["M9", 244.160, 131.500],
    ["M9", 244.160, 137.500],
    ["M9", 244.160, 143.500],
    ["M9", 232.160, 131.500],
    ["M9", 232.160, 137.500],
    ["M9", 232.160, 143.500],
    ["M9", 244.160, 181.500],
    ["M9", 244.160, 187.500],
    ["M9", 244.160, 193.500],
    ["M9", 232.160, 181.500],
    ["M9", 232.160, 187.500],
    ["M9", 232.160, 193.500],
    ["M9", 244.160, 231.500],
    ["M9", 244.160, 237.500],
    ["M9", 244.160, 243.500],
    ["M9", 232.160, 231.500],
    ["M9", 232.160, 237.500],
    ["M9", 232.160, 243.500],
    ["M9", 292.160, 31.500],
    ["M9", 292.160, 37.500],
    ["M9", 292.160, 43.500],
    ["M9", 280.160, 31.500],
    ["M9", 280.160, 37.500],
    ["M9", 280.160, 43.500],
    ["M9", 292.160, 81.500],
    ["M9", 292.160, 87.500],
    ["M9", 292.160, 93.500],
    ["M9", 280.160, 81.500],
    ["M9", 280.160, 87.500],
    ["M9", 280.160, 93.500],
    ["M9", 292.160, 131.500],
    ["M9", 292.160, 137.500],
    ["M9", 292.160, 143.500],
    ["M9", 280.160, 131.500],
    ["M9", 280.160, 137.500],
    ["M9", 280.160, 143.500],
    ["M9", 292.160, 181.500],
    ["M9", 292.160, 187.500],
    ["M9", 292.160, 193.500],
    ["M9", 280.160, 181.500],
    ["M9", 280.160, 187.500],
    ["M9", 280.160, 193.500],
    ["M9", 292.160, 231.500],
    ["M9", 292.160, 237.500],
    ["M9", 292.160, 243.500],
    ["M9", 280.160, 231.500],
    ["M9", 280.160, 237.500],
    ["M9", 280.160, 243.500],
    ["M9", 340.160, 31.500],
    ["M9", 340.160, 37.500],
    ["M9", 340.160, 43.500],
    ["M9", 340.160, 81.500],
    ["M9", 340.160, 87.500],
    ["M9", 340.160, 93.500],
    ["M9", 340.160, 131.500],
    ["M9", 340.160, 137.500],
    ["M9", 340.160, 143.500],
    ["M9", 340.160, 181.500],
    ["M9", 340.160, 187.500],
    ["M9", 340.160, 193.500],
    ["M9", 340.160, 231.500],
    ["M9", 340.160, 237.500],
    ["M9", 340.160, 243.500],
]
