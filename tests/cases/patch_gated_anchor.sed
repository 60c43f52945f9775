s/^set eco_anchor .*/set eco_anchor {u_geometry.g_staging[2].word_q[1]$_DFF_PP0_}/
