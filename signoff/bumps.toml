# feed points of the 6 x 4 bumps, written by flow/bumps.tcl from the power grid
[power.sources]
VDD = [
    ["M9", 39.160, 16.860],
    ["M9", 39.160, 21.860],
    ["M9", 39.160, 26.860],
    ["M9", 39.160, 31.860],
    ["M9", 33.160, 16.860],
    ["M9", 33.160, 21.860],
    ["M9", 33.160, 26.860],
    ["M9", 33.160, 31.860],
    ["M9", 27.160, 16.860],
    ["M9", 27.160, 21.860],
    ["M9", 27.160, 26.860],
    ["M9", 27.160, 31.860],
    ["M9", 141.160, 16.860],
    ["M9", 141.160, 21.860],
    ["M9", 141.160, 26.860],
    ["M9", 141.160, 31.860],
    ["M9", 135.160, 16.860],
    ["M9", 135.160, 21.860],
    ["M9", 135.160, 26.860],
    ["M9", 135.160, 31.860],
    ["M9", 129.160, 16.860],
    ["M9", 129.160, 21.860],
    ["M9", 129.160, 26.860],
    ["M9", 129.160, 31.860],
    ["M9", 123.160, 16.860],
    ["M9", 123.160, 21.860],
    ["M9", 123.160, 26.860],
    ["M9", 123.160, 31.860],
    ["M9", 243.160, 16.860],
    ["M9", 243.160, 21.860],
    ["M9", 243.160, 26.860],
    ["M9", 243.160, 31.860],
    ["M9", 237.160, 16.860],
    ["M9", 237.160, 21.860],
    ["M9", 237.160, 26.860],
    ["M9", 237.160, 31.860],
    ["M9", 231.160, 16.860],
    ["M9", 231.160, 21.860],
    ["M9", 231.160, 26.860],
    ["M9", 231.160, 31.860],
    ["M9", 225.160, 16.860],
    ["M9", 225.160, 21.860],
    ["M9", 225.160, 26.860],
    ["M9", 225.160, 31.860],
    ["M9", 93.160, 66.860],
    ["M9", 93.160, 71.860],
    ["M9", 93.160, 76.860],
    ["M9", 93.160, 81.860],
    ["M9", 87.160, 66.860],
    ["M9", 87.160, 71.860],
    ["M9", 87.160, 76.860],
    ["M9", 87.160, 81.860],
    ["M9", 81.160, 66.860],
    ["M9", 81.160, 71.860],
    ["M9", 81.160, 76.860],
    ["M9", 81.160, 81.860],
    ["M9", 75.160, 66.860],
    ["M9", 75.160, 71.860],
    ["M9", 75.160, 76.860],
    ["M9", 75.160, 81.860],
    ["M9", 189.160, 66.860],
    ["M9", 189.160, 71.860],
    ["M9", 189.160, 76.860],
    ["M9", 189.160, 81.860],
    ["M9", 183.160, 66.860],
    ["M9", 183.160, 71.860],
    ["M9", 183.160, 76.860],
    ["M9", 183.160, 81.860],
    ["M9", 177.160, 66.860],
    ["M9", 177.160, 71.860],
    ["M9", 177.160, 76.860],
    ["M9", 177.160, 81.860],
    ["M9", 291.160, 66.860],
    ["M9", 291.160, 71.860],
    ["M9", 291.160, 76.860],
    ["M9", 291.160, 81.860],
    ["M9", 285.160, 66.860],
    ["M9", 285.160, 71.860],
    ["M9", 285.160, 76.860],
    ["M9", 285.160, 81.860],
    ["M9", 279.160, 66.860],
    ["M9", 279.160, 71.860],
    ["M9", 279.160, 76.860],
    ["M9", 279.160, 81.860],
    ["M9", 273.160, 66.860],
    ["M9", 273.160, 71.860],
    ["M9", 273.160, 76.860],
    ["M9", 273.160, 81.860],
    ["M9", 39.160, 116.860],
    ["M9", 39.160, 121.860],
    ["M9", 39.160, 126.860],
    ["M9", 39.160, 131.860],
    ["M9", 33.160, 116.860],
    ["M9", 33.160, 121.860],
    ["M9", 33.160, 126.860],
    ["M9", 33.160, 131.860],
    ["M9", 27.160, 116.860],
    ["M9", 27.160, 121.860],
    ["M9", 27.160, 126.860],
    ["M9", 27.160, 131.860],
    ["M9", 141.160, 116.860],
    ["M9", 141.160, 121.860],
    ["M9", 141.160, 126.860],
    ["M9", 141.160, 131.860],
    ["M9", 135.160, 116.860],
    ["M9", 135.160, 121.860],
    ["M9", 135.160, 126.860],
    ["M9", 135.160, 131.860],
    ["M9", 129.160, 116.860],
    ["M9", 129.160, 121.860],
    ["M9", 129.160, 126.860],
    ["M9", 129.160, 131.860],
    ["M9", 123.160, 116.860],
    ["M9", 123.160, 121.860],
    ["M9", 123.160, 126.860],
    ["M9", 123.160, 131.860],
    ["M9", 243.160, 116.860],
    ["M9", 243.160, 121.860],
    ["M9", 243.160, 126.860],
    ["M9", 243.160, 131.860],
    ["M9", 237.160, 116.860],
    ["M9", 237.160, 121.860],
    ["M9", 237.160, 126.860],
    ["M9", 237.160, 131.860],
    ["M9", 231.160, 116.860],
    ["M9", 231.160, 121.860],
    ["M9", 231.160, 126.860],
    ["M9", 231.160, 131.860],
    ["M9", 225.160, 116.860],
    ["M9", 225.160, 121.860],
    ["M9", 225.160, 126.860],
    ["M9", 225.160, 131.860],
    ["M9", 93.160, 166.860],
    ["M9", 93.160, 171.860],
    ["M9", 93.160, 176.860],
    ["M9", 93.160, 181.860],
    ["M9", 87.160, 166.860],
    ["M9", 87.160, 171.860],
    ["M9", 87.160, 176.860],
    ["M9", 87.160, 181.860],
    ["M9", 81.160, 166.860],
    ["M9", 81.160, 171.860],
    ["M9", 81.160, 176.860],
    ["M9", 81.160, 181.860],
    ["M9", 75.160, 166.860],
    ["M9", 75.160, 171.860],
    ["M9", 75.160, 176.860],
    ["M9", 75.160, 181.860],
    ["M9", 189.160, 166.860],
    ["M9", 189.160, 171.860],
    ["M9", 189.160, 176.860],
    ["M9", 189.160, 181.860],
    ["M9", 183.160, 166.860],
    ["M9", 183.160, 171.860],
    ["M9", 183.160, 176.860],
    ["M9", 183.160, 181.860],
    ["M9", 177.160, 166.860],
    ["M9", 177.160, 171.860],
    ["M9", 177.160, 176.860],
    ["M9", 177.160, 181.860],
    ["M9", 291.160, 166.860],
    ["M9", 291.160, 171.860],
    ["M9", 291.160, 176.860],
    ["M9", 291.160, 181.860],
    ["M9", 285.160, 166.860],
    ["M9", 285.160, 171.860],
    ["M9", 285.160, 176.860],
    ["M9", 285.160, 181.860],
    ["M9", 279.160, 166.860],
    ["M9", 279.160, 171.860],
    ["M9", 279.160, 176.860],
    ["M9", 279.160, 181.860],
    ["M9", 273.160, 166.860],
    ["M9", 273.160, 171.860],
    ["M9", 273.160, 176.860],
    ["M9", 273.160, 181.860],
]
VSS = [
    ["M9", 90.160, 16.860],
    ["M9", 90.160, 21.860],
    ["M9", 90.160, 26.860],
    ["M9", 90.160, 31.860],
    ["M9", 84.160, 16.860],
    ["M9", 84.160, 21.860],
    ["M9", 84.160, 26.860],
    ["M9", 84.160, 31.860],
    ["M9", 78.160, 16.860],
    ["M9", 78.160, 21.860],
    ["M9", 78.160, 26.860],
    ["M9", 78.160, 31.860],
    ["M9", 192.160, 16.860],
    ["M9", 192.160, 21.860],
    ["M9", 192.160, 26.860],
    ["M9", 192.160, 31.860],
    ["M9", 186.160, 16.860],
    ["M9", 186.160, 21.860],
    ["M9", 186.160, 26.860],
    ["M9", 186.160, 31.860],
    ["M9", 180.160, 16.860],
    ["M9", 180.160, 21.860],
    ["M9", 180.160, 26.860],
    ["M9", 180.160, 31.860],
    ["M9", 174.160, 16.860],
    ["M9", 174.160, 21.860],
    ["M9", 174.160, 26.860],
    ["M9", 174.160, 31.860],
    ["M9", 294.160, 16.860],
    ["M9", 294.160, 21.860],
    ["M9", 294.160, 26.860],
    ["M9", 294.160, 31.860],
    ["M9", 288.160, 16.860],
    ["M9", 288.160, 21.860],
    ["M9", 288.160, 26.860],
    ["M9", 288.160, 31.860],
    ["M9", 282.160, 16.860],
    ["M9", 282.160, 21.860],
    ["M9", 282.160, 26.860],
    ["M9", 282.160, 31.860],
    ["M9", 276.160, 16.860],
    ["M9", 276.160, 21.860],
    ["M9", 276.160, 26.860],
    ["M9", 276.160, 31.860],
    ["M9", 42.160, 66.860],
    ["M9", 42.160, 71.860],
    ["M9", 42.160, 76.860],
    ["M9", 42.160, 81.860],
    ["M9", 36.160, 66.860],
    ["M9", 36.160, 71.860],
    ["M9", 36.160, 76.860],
    ["M9", 36.160, 81.860],
    ["M9", 30.160, 66.860],
    ["M9", 30.160, 71.860],
    ["M9", 30.160, 76.860],
    ["M9", 30.160, 81.860],
    ["M9", 24.160, 66.860],
    ["M9", 24.160, 71.860],
    ["M9", 24.160, 76.860],
    ["M9", 24.160, 81.860],
    ["M9", 144.160, 66.860],
    ["M9", 144.160, 71.860],
    ["M9", 144.160, 76.860],
    ["M9", 144.160, 81.860],
    ["M9", 138.160, 66.860],
    ["M9", 138.160, 71.860],
    ["M9", 138.160, 76.860],
    ["M9", 138.160, 81.860],
    ["M9", 132.160, 66.860],
    ["M9", 132.160, 71.860],
    ["M9", 132.160, 76.860],
    ["M9", 132.160, 81.860],
    ["M9", 126.160, 66.860],
    ["M9", 126.160, 71.860],
    ["M9", 126.160, 76.860],
    ["M9", 126.160, 81.860],
    ["M9", 240.160, 66.860],
    ["M9", 240.160, 71.860],
    ["M9", 240.160, 76.860],
    ["M9", 240.160, 81.860],
    ["M9", 234.160, 66.860],
    ["M9", 234.160, 71.860],
    ["M9", 234.160, 76.860],
    ["M9", 234.160, 81.860],
    ["M9", 228.160, 66.860],
    ["M9", 228.160, 71.860],
    ["M9", 228.160, 76.860],
    ["M9", 228.160, 81.860],
    ["M9", 90.160, 116.860],
    ["M9", 90.160, 121.860],
    ["M9", 90.160, 126.860],
    ["M9", 90.160, 131.860],
    ["M9", 84.160, 116.860],
    ["M9", 84.160, 121.860],
    ["M9", 84.160, 126.860],
    ["M9", 84.160, 131.860],
    ["M9", 78.160, 116.860],
    ["M9", 78.160, 121.860],
    ["M9", 78.160, 126.860],
    ["M9", 78.160, 131.860],
    ["M9", 192.160, 116.860],
    ["M9", 192.160, 121.860],
    ["M9", 192.160, 126.860],
    ["M9", 192.160, 131.860],
    ["M9", 186.160, 116.860],
    ["M9", 186.160, 121.860],
    ["M9", 186.160, 126.860],
    ["M9", 186.160, 131.860],
    ["M9", 180.160, 116.860],
    ["M9", 180.160, 121.860],
    ["M9", 180.160, 126.860],
    ["M9", 180.160, 131.860],
    ["M9", 174.160, 116.860],
    ["M9", 174.160, 121.860],
    ["M9", 174.160, 126.860],
    ["M9", 174.160, 131.860],
    ["M9", 294.160, 116.860],
    ["M9", 294.160, 121.860],
    ["M9", 294.160, 126.860],
    ["M9", 294.160, 131.860],
    ["M9", 288.160, 116.860],
    ["M9", 288.160, 121.860],
    ["M9", 288.160, 126.860],
    ["M9", 288.160, 131.860],
    ["M9", 282.160, 116.860],
    ["M9", 282.160, 121.860],
    ["M9", 282.160, 126.860],
    ["M9", 282.160, 131.860],
    ["M9", 276.160, 116.860],
    ["M9", 276.160, 121.860],
    ["M9", 276.160, 126.860],
    ["M9", 276.160, 131.860],
    ["M9", 42.160, 166.860],
    ["M9", 42.160, 171.860],
    ["M9", 42.160, 176.860],
    ["M9", 42.160, 181.860],
    ["M9", 36.160, 166.860],
    ["M9", 36.160, 171.860],
    ["M9", 36.160, 176.860],
    ["M9", 36.160, 181.860],
    ["M9", 30.160, 166.860],
    ["M9", 30.160, 171.860],
    ["M9", 30.160, 176.860],
    ["M9", 30.160, 181.860],
    ["M9", 24.160, 166.860],
    ["M9", 24.160, 171.860],
    ["M9", 24.160, 176.860],
    ["M9", 24.160, 181.860],
    ["M9", 144.160, 166.860],
    ["M9", 144.160, 171.860],
    ["M9", 144.160, 176.860],
    ["M9", 144.160, 181.860],
    ["M9", 138.160, 166.860],
    ["M9", 138.160, 171.860],
    ["M9", 138.160, 176.860],
    ["M9", 138.160, 181.860],
    ["M9", 132.160, 166.860],
    ["M9", 132.160, 171.860],
    ["M9", 132.160, 176.860],
    ["M9", 132.160, 181.860],
    ["M9", 126.160, 166.860],
    ["M9", 126.160, 171.860],
    ["M9", 126.160, 176.860],
    ["M9", 126.160, 181.860],
    ["M9", 240.160, 166.860],
    ["M9", 240.160, 171.860],
    ["M9", 240.160, 176.860],
    ["M9", 240.160, 181.860],
    ["M9", 234.160, 166.860],
    ["M9", 234.160, 171.860],
    ["M9", 234.160, 176.860],
    ["M9", 234.160, 181.860],
    ["M9", 228.160, 166.860],
    ["M9", 228.160, 171.860],
    ["M9", 228.160, 176.860],
    ["M9", 228.160, 181.860],
]
