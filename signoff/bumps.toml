# feed points of the 7 x 4 bumps, written by flow/bumps.tcl from the power grid
[power.sources]
VDD = [
    ["M9", 21.160, 17.940],
    ["M9", 21.160, 22.940],
    ["M9", 21.160, 27.940],
    ["M9", 21.160, 32.940],
    ["M9", 15.160, 17.940],
    ["M9", 15.160, 22.940],
    ["M9", 15.160, 27.940],
    ["M9", 15.160, 32.940],
    ["M9", 9.160, 17.940],
    ["M9", 9.160, 22.940],
    ["M9", 9.160, 27.940],
    ["M9", 9.160, 32.940],
    ["M9", 3.160, 17.940],
    ["M9", 3.160, 22.940],
    ["M9", 3.160, 27.940],
    ["M9", 3.160, 32.940],
    ["M9", 117.160, 17.940],
    ["M9", 117.160, 22.940],
    ["M9", 117.160, 27.940],
    ["M9", 117.160, 32.940],
    ["M9", 111.160, 17.940],
    ["M9", 111.160, 22.940],
    ["M9", 111.160, 27.940],
    ["M9", 111.160, 32.940],
    ["M9", 105.160, 17.940],
    ["M9", 105.160, 22.940],
    ["M9", 105.160, 27.940],
    ["M9", 105.160, 32.940],
    ["M9", 219.160, 17.940],
    ["M9", 219.160, 22.940],
    ["M9", 219.160, 27.940],
    ["M9", 219.160, 32.940],
    ["M9", 213.160, 17.940],
    ["M9", 213.160, 22.940],
    ["M9", 213.160, 27.940],
    ["M9", 213.160, 32.940],
    ["M9", 207.160, 17.940],
    ["M9", 207.160, 22.940],
    ["M9", 207.160, 27.940],
    ["M9", 207.160, 32.940],
    ["M9", 201.160, 17.940],
    ["M9", 201.160, 22.940],
    ["M9", 201.160, 27.940],
    ["M9", 201.160, 32.940],
    ["M9", 315.160, 17.940],
    ["M9", 315.160, 22.940],
    ["M9", 315.160, 27.940],
    ["M9", 315.160, 32.940],
    ["M9", 309.160, 17.940],
    ["M9", 309.160, 22.940],
    ["M9", 309.160, 27.940],
    ["M9", 309.160, 32.940],
    ["M9", 303.160, 17.940],
    ["M9", 303.160, 22.940],
    ["M9", 303.160, 27.940],
    ["M9", 303.160, 32.940],
    ["M9", 69.160, 67.940],
    ["M9", 69.160, 72.940],
    ["M9", 69.160, 77.940],
    ["M9", 69.160, 82.940],
    ["M9", 63.160, 67.940],
    ["M9", 63.160, 72.940],
    ["M9", 63.160, 77.940],
    ["M9", 63.160, 82.940],
    ["M9", 57.160, 67.940],
    ["M9", 57.160, 72.940],
    ["M9", 57.160, 77.940],
    ["M9", 57.160, 82.940],
    ["M9", 51.160, 67.940],
    ["M9", 51.160, 72.940],
    ["M9", 51.160, 77.940],
    ["M9", 51.160, 82.940],
    ["M9", 171.160, 67.940],
    ["M9", 171.160, 72.940],
    ["M9", 171.160, 77.940],
    ["M9", 171.160, 82.940],
    ["M9", 165.160, 67.940],
    ["M9", 165.160, 72.940],
    ["M9", 165.160, 77.940],
    ["M9", 165.160, 82.940],
    ["M9", 159.160, 67.940],
    ["M9", 159.160, 72.940],
    ["M9", 159.160, 77.940],
    ["M9", 159.160, 82.940],
    ["M9", 153.160, 67.940],
    ["M9", 153.160, 72.940],
    ["M9", 153.160, 77.940],
    ["M9", 153.160, 82.940],
    ["M9", 267.160, 67.940],
    ["M9", 267.160, 72.940],
    ["M9", 267.160, 77.940],
    ["M9", 267.160, 82.940],
    ["M9", 261.160, 67.940],
    ["M9", 261.160, 72.940],
    ["M9", 261.160, 77.940],
    ["M9", 261.160, 82.940],
    ["M9", 255.160, 67.940],
    ["M9", 255.160, 72.940],
    ["M9", 255.160, 77.940],
    ["M9", 255.160, 82.940],
    ["M9", 21.160, 117.940],
    ["M9", 21.160, 122.940],
    ["M9", 21.160, 127.940],
    ["M9", 21.160, 132.940],
    ["M9", 15.160, 117.940],
    ["M9", 15.160, 122.940],
    ["M9", 15.160, 127.940],
    ["M9", 15.160, 132.940],
    ["M9", 9.160, 117.940],
    ["M9", 9.160, 122.940],
    ["M9", 9.160, 127.940],
    ["M9", 9.160, 132.940],
    ["M9", 3.160, 117.940],
    ["M9", 3.160, 122.940],
    ["M9", 3.160, 127.940],
    ["M9", 3.160, 132.940],
    ["M9", 117.160, 117.940],
    ["M9", 117.160, 122.940],
    ["M9", 117.160, 127.940],
    ["M9", 117.160, 132.940],
    ["M9", 111.160, 117.940],
    ["M9", 111.160, 122.940],
    ["M9", 111.160, 127.940],
    ["M9", 111.160, 132.940],
    ["M9", 105.160, 117.940],
    ["M9", 105.160, 122.940],
    ["M9", 105.160, 127.940],
    ["M9", 105.160, 132.940],
    ["M9", 219.160, 117.940],
    ["M9", 219.160, 122.940],
    ["M9", 219.160, 127.940],
    ["M9", 219.160, 132.940],
    ["M9", 213.160, 117.940],
    ["M9", 213.160, 122.940],
    ["M9", 213.160, 127.940],
    ["M9", 213.160, 132.940],
    ["M9", 207.160, 117.940],
    ["M9", 207.160, 122.940],
    ["M9", 207.160, 127.940],
    ["M9", 207.160, 132.940],
    ["M9", 201.160, 117.940],
    ["M9", 201.160, 122.940],
    ["M9", 201.160, 127.940],
    ["M9", 201.160, 132.940],
    ["M9", 315.160, 117.940],
    ["M9", 315.160, 122.940],
    ["M9", 315.160, 127.940],
    ["M9", 315.160, 132.940],
    ["M9", 309.160, 117.940],
    ["M9", 309.160, 122.940],
    ["M9", 309.160, 127.940],
    ["M9", 309.160, 132.940],
    ["M9", 303.160, 117.940],
    ["M9", 303.160, 122.940],
    ["M9", 303.160, 127.940],
    ["M9", 303.160, 132.940],
    ["M9", 69.160, 167.940],
    ["M9", 69.160, 172.940],
    ["M9", 69.160, 177.940],
    ["M9", 69.160, 182.940],
    ["M9", 63.160, 167.940],
    ["M9", 63.160, 172.940],
    ["M9", 63.160, 177.940],
    ["M9", 63.160, 182.940],
    ["M9", 57.160, 167.940],
    ["M9", 57.160, 172.940],
    ["M9", 57.160, 177.940],
    ["M9", 57.160, 182.940],
    ["M9", 51.160, 167.940],
    ["M9", 51.160, 172.940],
    ["M9", 51.160, 177.940],
    ["M9", 51.160, 182.940],
    ["M9", 171.160, 167.940],
    ["M9", 171.160, 172.940],
    ["M9", 171.160, 177.940],
    ["M9", 171.160, 182.940],
    ["M9", 165.160, 167.940],
    ["M9", 165.160, 172.940],
    ["M9", 165.160, 177.940],
    ["M9", 165.160, 182.940],
    ["M9", 159.160, 167.940],
    ["M9", 159.160, 172.940],
    ["M9", 159.160, 177.940],
    ["M9", 159.160, 182.940],
    ["M9", 153.160, 167.940],
    ["M9", 153.160, 172.940],
    ["M9", 153.160, 177.940],
    ["M9", 153.160, 182.940],
    ["M9", 267.160, 167.940],
    ["M9", 267.160, 172.940],
    ["M9", 267.160, 177.940],
    ["M9", 267.160, 182.940],
    ["M9", 261.160, 167.940],
    ["M9", 261.160, 172.940],
    ["M9", 261.160, 177.940],
    ["M9", 261.160, 182.940],
    ["M9", 255.160, 167.940],
    ["M9", 255.160, 172.940],
    ["M9", 255.160, 177.940],
    ["M9", 255.160, 182.940],
]
VSS = [
    ["M9", 66.160, 17.940],
    ["M9", 66.160, 22.940],
    ["M9", 66.160, 27.940],
    ["M9", 66.160, 32.940],
    ["M9", 60.160, 17.940],
    ["M9", 60.160, 22.940],
    ["M9", 60.160, 27.940],
    ["M9", 60.160, 32.940],
    ["M9", 54.160, 17.940],
    ["M9", 54.160, 22.940],
    ["M9", 54.160, 27.940],
    ["M9", 54.160, 32.940],
    ["M9", 168.160, 17.940],
    ["M9", 168.160, 22.940],
    ["M9", 168.160, 27.940],
    ["M9", 168.160, 32.940],
    ["M9", 162.160, 17.940],
    ["M9", 162.160, 22.940],
    ["M9", 162.160, 27.940],
    ["M9", 162.160, 32.940],
    ["M9", 156.160, 17.940],
    ["M9", 156.160, 22.940],
    ["M9", 156.160, 27.940],
    ["M9", 156.160, 32.940],
    ["M9", 150.160, 17.940],
    ["M9", 150.160, 22.940],
    ["M9", 150.160, 27.940],
    ["M9", 150.160, 32.940],
    ["M9", 270.160, 17.940],
    ["M9", 270.160, 22.940],
    ["M9", 270.160, 27.940],
    ["M9", 270.160, 32.940],
    ["M9", 264.160, 17.940],
    ["M9", 264.160, 22.940],
    ["M9", 264.160, 27.940],
    ["M9", 264.160, 32.940],
    ["M9", 258.160, 17.940],
    ["M9", 258.160, 22.940],
    ["M9", 258.160, 27.940],
    ["M9", 258.160, 32.940],
    ["M9", 252.160, 17.940],
    ["M9", 252.160, 22.940],
    ["M9", 252.160, 27.940],
    ["M9", 252.160, 32.940],
    ["M9", 18.160, 67.940],
    ["M9", 18.160, 72.940],
    ["M9", 18.160, 77.940],
    ["M9", 18.160, 82.940],
    ["M9", 12.160, 67.940],
    ["M9", 12.160, 72.940],
    ["M9", 12.160, 77.940],
    ["M9", 12.160, 82.940],
    ["M9", 6.160, 67.940],
    ["M9", 6.160, 72.940],
    ["M9", 6.160, 77.940],
    ["M9", 6.160, 82.940],
    ["M9", 120.160, 67.940],
    ["M9", 120.160, 72.940],
    ["M9", 120.160, 77.940],
    ["M9", 120.160, 82.940],
    ["M9", 114.160, 67.940],
    ["M9", 114.160, 72.940],
    ["M9", 114.160, 77.940],
    ["M9", 114.160, 82.940],
    ["M9", 108.160, 67.940],
    ["M9", 108.160, 72.940],
    ["M9", 108.160, 77.940],
    ["M9", 108.160, 82.940],
    ["M9", 102.160, 67.940],
    ["M9", 102.160, 72.940],
    ["M9", 102.160, 77.940],
    ["M9", 102.160, 82.940],
    ["M9", 216.160, 67.940],
    ["M9", 216.160, 72.940],
    ["M9", 216.160, 77.940],
    ["M9", 216.160, 82.940],
    ["M9", 210.160, 67.940],
    ["M9", 210.160, 72.940],
    ["M9", 210.160, 77.940],
    ["M9", 210.160, 82.940],
    ["M9", 204.160, 67.940],
    ["M9", 204.160, 72.940],
    ["M9", 204.160, 77.940],
    ["M9", 204.160, 82.940],
    ["M9", 318.160, 67.940],
    ["M9", 318.160, 72.940],
    ["M9", 318.160, 77.940],
    ["M9", 318.160, 82.940],
    ["M9", 312.160, 67.940],
    ["M9", 312.160, 72.940],
    ["M9", 312.160, 77.940],
    ["M9", 312.160, 82.940],
    ["M9", 306.160, 67.940],
    ["M9", 306.160, 72.940],
    ["M9", 306.160, 77.940],
    ["M9", 306.160, 82.940],
    ["M9", 300.160, 67.940],
    ["M9", 300.160, 72.940],
    ["M9", 300.160, 77.940],
    ["M9", 300.160, 82.940],
    ["M9", 66.160, 117.940],
    ["M9", 66.160, 122.940],
    ["M9", 66.160, 127.940],
    ["M9", 66.160, 132.940],
    ["M9", 60.160, 117.940],
    ["M9", 60.160, 122.940],
    ["M9", 60.160, 127.940],
    ["M9", 60.160, 132.940],
    ["M9", 54.160, 117.940],
    ["M9", 54.160, 122.940],
    ["M9", 54.160, 127.940],
    ["M9", 54.160, 132.940],
    ["M9", 168.160, 117.940],
    ["M9", 168.160, 122.940],
    ["M9", 168.160, 127.940],
    ["M9", 168.160, 132.940],
    ["M9", 162.160, 117.940],
    ["M9", 162.160, 122.940],
    ["M9", 162.160, 127.940],
    ["M9", 162.160, 132.940],
    ["M9", 156.160, 117.940],
    ["M9", 156.160, 122.940],
    ["M9", 156.160, 127.940],
    ["M9", 156.160, 132.940],
    ["M9", 150.160, 117.940],
    ["M9", 150.160, 122.940],
    ["M9", 150.160, 127.940],
    ["M9", 150.160, 132.940],
    ["M9", 270.160, 117.940],
    ["M9", 270.160, 122.940],
    ["M9", 270.160, 127.940],
    ["M9", 270.160, 132.940],
    ["M9", 264.160, 117.940],
    ["M9", 264.160, 122.940],
    ["M9", 264.160, 127.940],
    ["M9", 264.160, 132.940],
    ["M9", 258.160, 117.940],
    ["M9", 258.160, 122.940],
    ["M9", 258.160, 127.940],
    ["M9", 258.160, 132.940],
    ["M9", 252.160, 117.940],
    ["M9", 252.160, 122.940],
    ["M9", 252.160, 127.940],
    ["M9", 252.160, 132.940],
    ["M9", 18.160, 167.940],
    ["M9", 18.160, 172.940],
    ["M9", 18.160, 177.940],
    ["M9", 18.160, 182.940],
    ["M9", 12.160, 167.940],
    ["M9", 12.160, 172.940],
    ["M9", 12.160, 177.940],
    ["M9", 12.160, 182.940],
    ["M9", 6.160, 167.940],
    ["M9", 6.160, 172.940],
    ["M9", 6.160, 177.940],
    ["M9", 6.160, 182.940],
    ["M9", 120.160, 167.940],
    ["M9", 120.160, 172.940],
    ["M9", 120.160, 177.940],
    ["M9", 120.160, 182.940],
    ["M9", 114.160, 167.940],
    ["M9", 114.160, 172.940],
    ["M9", 114.160, 177.940],
    ["M9", 114.160, 182.940],
    ["M9", 108.160, 167.940],
    ["M9", 108.160, 172.940],
    ["M9", 108.160, 177.940],
    ["M9", 108.160, 182.940],
    ["M9", 102.160, 167.940],
    ["M9", 102.160, 172.940],
    ["M9", 102.160, 177.940],
    ["M9", 102.160, 182.940],
    ["M9", 216.160, 167.940],
    ["M9", 216.160, 172.940],
    ["M9", 216.160, 177.940],
    ["M9", 216.160, 182.940],
    ["M9", 210.160, 167.940],
    ["M9", 210.160, 172.940],
    ["M9", 210.160, 177.940],
    ["M9", 210.160, 182.940],
    ["M9", 204.160, 167.940],
    ["M9", 204.160, 172.940],
    ["M9", 204.160, 177.940],
    ["M9", 204.160, 182.940],
    ["M9", 318.160, 167.940],
    ["M9", 318.160, 172.940],
    ["M9", 318.160, 177.940],
    ["M9", 318.160, 182.940],
    ["M9", 312.160, 167.940],
    ["M9", 312.160, 172.940],
    ["M9", 312.160, 177.940],
    ["M9", 312.160, 182.940],
    ["M9", 306.160, 167.940],
    ["M9", 306.160, 172.940],
    ["M9", 306.160, 177.940],
    ["M9", 306.160, 182.940],
    ["M9", 300.160, 167.940],
    ["M9", 300.160, 172.940],
    ["M9", 300.160, 177.940],
    ["M9", 300.160, 182.940],
]
