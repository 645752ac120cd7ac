[
  "+test=workload",
  "+test=fill",
  "+test=dependences",
  "+test=returns",
  "+test=recovery",
  "+test=credits",
  "+test=liveness",
  "+test=resets",
  "+test=ring",
  "+test=sqr",
  "+test=sqr_workload",
  "+test=sqr_random +seed=1"
]
