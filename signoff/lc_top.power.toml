# Written by scripts/power_sources.py from lc_top/final/lc_top.def of the build folder
# Bumps of 16 um on a 50 um grid per rail, fed on the M9 straps under each
[power]
sources.VDD = [
    ["M9", 45.478, 29.860],
    ["M9", 45.478, 36.860],
    ["M9", 45.478, 43.860],
    ["M9", 40.478, 29.860],
    ["M9", 40.478, 36.860],
    ["M9", 40.478, 43.860],
    ["M9", 35.478, 29.860],
    ["M9", 35.478, 36.860],
    ["M9", 35.478, 43.860],
    ["M9", 95.478, 29.860],
    ["M9", 95.478, 36.860],
    ["M9", 95.478, 43.860],
    ["M9", 90.478, 29.860],
    ["M9", 90.478, 36.860],
    ["M9", 90.478, 43.860],
    ["M9", 85.478, 29.860],
    ["M9", 85.478, 36.860],
    ["M9", 85.478, 43.860],
    ["M9", 145.478, 29.860],
    ["M9", 145.478, 36.860],
    ["M9", 145.478, 43.860],
    ["M9", 140.478, 29.860],
    ["M9", 140.478, 36.860],
    ["M9", 140.478, 43.860],
    ["M9", 135.478, 29.860],
    ["M9", 135.478, 36.860],
    ["M9", 135.478, 43.860],
    ["M9", 195.478, 29.860],
    ["M9", 195.478, 36.860],
    ["M9", 195.478, 43.860],
    ["M9", 190.478, 29.860],
    ["M9", 190.478, 36.860],
    ["M9", 190.478, 43.860],
    ["M9", 185.478, 29.860],
    ["M9", 185.478, 36.860],
    ["M9", 185.478, 43.860],
    ["M9", 45.478, 79.860],
    ["M9", 45.478, 86.860],
    ["M9", 45.478, 93.860],
    ["M9", 40.478, 79.860],
    ["M9", 40.478, 86.860],
    ["M9", 40.478, 93.860],
    ["M9", 35.478, 79.860],
    ["M9", 35.478, 86.860],
    ["M9", 35.478, 93.860],
    ["M9", 95.478, 79.860],
    ["M9", 95.478, 86.860],
    ["M9", 95.478, 93.860],
    ["M9", 90.478, 79.860],
    ["M9", 90.478, 86.860],
    ["M9", 90.478, 93.860],
    ["M9", 85.478, 79.860],
    ["M9", 85.478, 86.860],
    ["M9", 85.478, 93.860],
    ["M9", 145.478, 79.860],
    ["M9", 145.478, 86.860],
    ["M9", 145.478, 93.860],
    ["M9", 140.478, 79.860],
    ["M9", 140.478, 86.860],
    ["M9", 140.478, 93.860],
    ["M9", 135.478, 79.860],
    ["M9", 135.478, 86.860],
    ["M9", 135.478, 93.860],
    ["M9", 195.478, 79.860],
    ["M9", 195.478, 86.860],
    ["M9", 195.478, 93.860],
    ["M9", 190.478, 79.860],
    ["M9", 190.478, 86.860],
    ["M9", 190.478, 93.860],
    ["M9", 185.478, 79.860],
    ["M9", 185.478, 86.860],
    ["M9", 185.478, 93.860],
    ["M9", 45.478, 129.860],
    ["M9", 45.478, 136.860],
    ["M9", 45.478, 143.860],
    ["M9", 40.478, 129.860],
    ["M9", 40.478, 136.860],
    ["M9", 40.478, 143.860],
    ["M9", 35.478, 129.860],
    ["M9", 35.478, 136.860],
    ["M9", 35.478, 143.860],
    ["M9", 95.478, 129.860],
    ["M9", 95.478, 136.860],
    ["M9", 95.478, 143.860],
    ["M9", 90.478, 129.860],
    ["M9", 90.478, 136.860],
    ["M9", 90.478, 143.860],
    ["M9", 85.478, 129.860],
    ["M9", 85.478, 136.860],
    ["M9", 85.478, 143.860],
    ["M9", 145.478, 129.860],
    ["M9", 145.478, 136.860],
    ["M9", 145.478, 143.860],
    ["M9", 140.478, 129.860],
    ["M9", 140.478, 136.860],
    ["M9", 140.478, 143.860],
    ["M9", 135.478, 129.860],
    ["M9", 135.478, 136.860],
    ["M9", 135.478, 143.860],
    ["M9", 195.478, 129.860],
    ["M9", 195.478, 136.860],
    ["M9", 195.478, 143.860],
    ["M9", 190.478, 129.860],
    ["M9", 190.478, 136.860],
    ["M9", 190.478, 143.860],
    ["M9", 185.478, 129.860],
    ["M9", 185.478, 136.860],
    ["M9", 185.478, 143.860],
    ["M9", 45.478, 179.860],
    ["M9", 45.478, 186.860],
    ["M9", 45.478, 193.860],
    ["M9", 40.478, 179.860],
    ["M9", 40.478, 186.860],
    ["M9", 40.478, 193.860],
    ["M9", 35.478, 179.860],
    ["M9", 35.478, 186.860],
    ["M9", 35.478, 193.860],
    ["M9", 95.478, 179.860],
    ["M9", 95.478, 186.860],
    ["M9", 95.478, 193.860],
    ["M9", 90.478, 179.860],
    ["M9", 90.478, 186.860],
    ["M9", 90.478, 193.860],
    ["M9", 85.478, 179.860],
    ["M9", 85.478, 186.860],
    ["M9", 85.478, 193.860],
    ["M9", 145.478, 179.860],
    ["M9", 145.478, 186.860],
    ["M9", 145.478, 193.860],
    ["M9", 140.478, 179.860],
    ["M9", 140.478, 186.860],
    ["M9", 140.478, 193.860],
    ["M9", 135.478, 179.860],
    ["M9", 135.478, 186.860],
    ["M9", 135.478, 193.860],
    ["M9", 195.478, 179.860],
    ["M9", 195.478, 186.860],
    ["M9", 195.478, 193.860],
    ["M9", 190.478, 179.860],
    ["M9", 190.478, 186.860],
    ["M9", 190.478, 193.860],
    ["M9", 185.478, 179.860],
    ["M9", 185.478, 186.860],
    ["M9", 185.478, 193.860],
]
sources.VSS = [
    ["M9", 22.978, 4.860],
    ["M9", 22.978, 11.860],
    ["M9", 22.978, 18.860],
    ["M9", 17.978, 4.860],
    ["M9", 17.978, 11.860],
    ["M9", 17.978, 18.860],
    ["M9", 12.978, 4.860],
    ["M9", 12.978, 11.860],
    ["M9", 12.978, 18.860],
    ["M9", 7.978, 4.860],
    ["M9", 7.978, 11.860],
    ["M9", 7.978, 18.860],
    ["M9", 72.978, 4.860],
    ["M9", 72.978, 11.860],
    ["M9", 72.978, 18.860],
    ["M9", 67.978, 4.860],
    ["M9", 67.978, 11.860],
    ["M9", 67.978, 18.860],
    ["M9", 62.978, 4.860],
    ["M9", 62.978, 11.860],
    ["M9", 62.978, 18.860],
    ["M9", 57.978, 4.860],
    ["M9", 57.978, 11.860],
    ["M9", 57.978, 18.860],
    ["M9", 122.978, 4.860],
    ["M9", 122.978, 11.860],
    ["M9", 122.978, 18.860],
    ["M9", 117.978, 4.860],
    ["M9", 117.978, 11.860],
    ["M9", 117.978, 18.860],
    ["M9", 112.978, 4.860],
    ["M9", 112.978, 11.860],
    ["M9", 112.978, 18.860],
    ["M9", 107.978, 4.860],
    ["M9", 107.978, 11.860],
    ["M9", 107.978, 18.860],
    ["M9", 172.978, 4.860],
    ["M9", 172.978, 11.860],
    ["M9", 172.978, 18.860],
    ["M9", 167.978, 4.860],
    ["M9", 167.978, 11.860],
    ["M9", 167.978, 18.860],
    ["M9", 162.978, 4.860],
    ["M9", 162.978, 11.860],
    ["M9", 162.978, 18.860],
    ["M9", 157.978, 4.860],
    ["M9", 157.978, 11.860],
    ["M9", 157.978, 18.860],
    ["M9", 22.978, 54.860],
    ["M9", 22.978, 61.860],
    ["M9", 22.978, 68.860],
    ["M9", 17.978, 54.860],
    ["M9", 17.978, 61.860],
    ["M9", 17.978, 68.860],
    ["M9", 12.978, 54.860],
    ["M9", 12.978, 61.860],
    ["M9", 12.978, 68.860],
    ["M9", 7.978, 54.860],
    ["M9", 7.978, 61.860],
    ["M9", 7.978, 68.860],
    ["M9", 72.978, 54.860],
    ["M9", 72.978, 61.860],
    ["M9", 72.978, 68.860],
    ["M9", 67.978, 54.860],
    ["M9", 67.978, 61.860],
    ["M9", 67.978, 68.860],
    ["M9", 62.978, 54.860],
    ["M9", 62.978, 61.860],
    ["M9", 62.978, 68.860],
    ["M9", 57.978, 54.860],
    ["M9", 57.978, 61.860],
    ["M9", 57.978, 68.860],
    ["M9", 122.978, 54.860],
    ["M9", 122.978, 61.860],
    ["M9", 122.978, 68.860],
    ["M9", 117.978, 54.860],
    ["M9", 117.978, 61.860],
    ["M9", 117.978, 68.860],
    ["M9", 112.978, 54.860],
    ["M9", 112.978, 61.860],
    ["M9", 112.978, 68.860],
    ["M9", 107.978, 54.860],
    ["M9", 107.978, 61.860],
    ["M9", 107.978, 68.860],
    ["M9", 172.978, 54.860],
    ["M9", 172.978, 61.860],
    ["M9", 172.978, 68.860],
    ["M9", 167.978, 54.860],
    ["M9", 167.978, 61.860],
    ["M9", 167.978, 68.860],
    ["M9", 162.978, 54.860],
    ["M9", 162.978, 61.860],
    ["M9", 162.978, 68.860],
    ["M9", 157.978, 54.860],
    ["M9", 157.978, 61.860],
    ["M9", 157.978, 68.860],
    ["M9", 22.978, 104.860],
    ["M9", 22.978, 111.860],
    ["M9", 22.978, 118.860],
    ["M9", 17.978, 104.860],
    ["M9", 17.978, 111.860],
    ["M9", 17.978, 118.860],
    ["M9", 12.978, 104.860],
    ["M9", 12.978, 111.860],
    ["M9", 12.978, 118.860],
    ["M9", 7.978, 104.860],
    ["M9", 7.978, 111.860],
    ["M9", 7.978, 118.860],
    ["M9", 72.978, 104.860],
    ["M9", 72.978, 111.860],
    ["M9", 72.978, 118.860],
    ["M9", 67.978, 104.860],
    ["M9", 67.978, 111.860],
    ["M9", 67.978, 118.860],
    ["M9", 62.978, 104.860],
    ["M9", 62.978, 111.860],
    ["M9", 62.978, 118.860],
    ["M9", 57.978, 104.860],
    ["M9", 57.978, 111.860],
    ["M9", 57.978, 118.860],
    ["M9", 122.978, 104.860],
    ["M9", 122.978, 111.860],
    ["M9", 122.978, 118.860],
    ["M9", 117.978, 104.860],
    ["M9", 117.978, 111.860],
    ["M9", 117.978, 118.860],
    ["M9", 112.978, 104.860],
    ["M9", 112.978, 111.860],
    ["M9", 112.978, 118.860],
    ["M9", 107.978, 104.860],
    ["M9", 107.978, 111.860],
    ["M9", 107.978, 118.860],
    ["M9", 172.978, 104.860],
    ["M9", 172.978, 111.860],
    ["M9", 172.978, 118.860],
    ["M9", 167.978, 104.860],
    ["M9", 167.978, 111.860],
    ["M9", 167.978, 118.860],
    ["M9", 162.978, 104.860],
    ["M9", 162.978, 111.860],
    ["M9", 162.978, 118.860],
    ["M9", 157.978, 104.860],
    ["M9", 157.978, 111.860],
    ["M9", 157.978, 118.860],
    ["M9", 22.978, 154.860],
    ["M9", 22.978, 161.860],
    ["M9", 22.978, 168.860],
    ["M9", 17.978, 154.860],
    ["M9", 17.978, 161.860],
    ["M9", 17.978, 168.860],
    ["M9", 12.978, 154.860],
    ["M9", 12.978, 161.860],
    ["M9", 12.978, 168.860],
    ["M9", 7.978, 154.860],
    ["M9", 7.978, 161.860],
    ["M9", 7.978, 168.860],
    ["M9", 72.978, 154.860],
    ["M9", 72.978, 161.860],
    ["M9", 72.978, 168.860],
    ["M9", 67.978, 154.860],
    ["M9", 67.978, 161.860],
    ["M9", 67.978, 168.860],
    ["M9", 62.978, 154.860],
    ["M9", 62.978, 161.860],
    ["M9", 62.978, 168.860],
    ["M9", 57.978, 154.860],
    ["M9", 57.978, 161.860],
    ["M9", 57.978, 168.860],
    ["M9", 122.978, 154.860],
    ["M9", 122.978, 161.860],
    ["M9", 122.978, 168.860],
    ["M9", 117.978, 154.860],
    ["M9", 117.978, 161.860],
    ["M9", 117.978, 168.860],
    ["M9", 112.978, 154.860],
    ["M9", 112.978, 161.860],
    ["M9", 112.978, 168.860],
    ["M9", 107.978, 154.860],
    ["M9", 107.978, 161.860],
    ["M9", 107.978, 168.860],
    ["M9", 172.978, 154.860],
    ["M9", 172.978, 161.860],
    ["M9", 172.978, 168.860],
    ["M9", 167.978, 154.860],
    ["M9", 167.978, 161.860],
    ["M9", 167.978, 168.860],
    ["M9", 162.978, 154.860],
    ["M9", 162.978, 161.860],
    ["M9", 162.978, 168.860],
    ["M9", 157.978, 154.860],
    ["M9", 157.978, 161.860],
    ["M9", 157.978, 168.860],
]
