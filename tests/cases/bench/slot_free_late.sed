# Scoreboard that counts a slot free one edge after its release
s/outstanding <= outstanding + 7'(allocate) - 7'(release_now);/outstanding <= outstanding + 7'(allocate) - 7'(release_strobe);/
