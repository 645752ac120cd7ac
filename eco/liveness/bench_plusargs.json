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
  "+test=random +seed=1",
  "+test=random +seed=2"
]
